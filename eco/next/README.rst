.. ===========================================================================
.. README.rst : changes left for the next base revision
.. ===========================================================================

=====================================
Changes for the next base revision
=====================================

The patches in this folder are not applied by make. Each was measured on
the RTL of release 1.4 and is too large for the spare cells of its level,
so it waits for a base revision with new layouts. The release notes
(section 7) give each patch's figures, its cell count against the spares
and its state. Release 1.6 mends T1 and T5 in its own way, so
``t1_faded_reference`` and the T5 half of
``t3_t5_reference_cut_handover`` are superseded, and the other patches
stay as measured.

==================================  =============================================
Patch                               Change
==================================  =============================================
``t3_t5_reference_cut_handover``    weight cut of the reference and join by the
                                    cut (T3), handover to the joined aperture
                                    with the largest level (T5)
``t3_t5_model``                     the reference model of the same change
``t1_faded_reference``              reference stepped after 2,048 cycles below
                                    the floor (T1)
``r3_attempt2``, ``r3_attempt3``    amplitude register refreshed within a block
                                    (R3)
``u2_attempt2``, ``u2_attempt3``    detector input after the gain (U2)
==================================  =============================================
