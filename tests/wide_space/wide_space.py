# ============================================================================
# wide_space.py : TopMetal2 space beside wide lines (the kit's rule TM2.bR)
# ============================================================================
#
# Run in KLayout's batch mode:
#
#   klayout -b -r tests/wide_space/wide_space.py -rd gds=FILE -rd top=CELL \
#     [-rd min_shapes=N]
#   klayout -b -r tests/wide_space/wide_space.py -rd selftest=1
#
# The rule: beside a TopMetal2 line wider than 5.0 um, the space to any
# TopMetal2 line over a parallel run of more than 50.0 um is at least 5.0 um.
# The kit's deck with the KLayout of this machine finds no marker where the
# facing lines are both wide, so the check measures it on its own: every
# space or notch of the merged layer under 5.0 um with a projection over
# 50.0 um is a marker where one of its two edges lies on a line wider than
# 5.0 um. The self-test draws lines that break and keep the rule and must
# find the breaking ones alone.

import sys

import pya

RULE = "TM2.bR"
LAYER = (134, 0)
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0
SHOWN = 10


def say(line):
    print(line)
    sys.stdout.flush()


def markers(region, dbu):
    """Edge pairs of the merged region that break the rule."""
    merged = region.merged()
    half = int(round(WIDE_UM / 2 / dbu))
    # Sizing in by half the width and out again keeps the parts wider than
    # the width; a line of exactly 5.0 um goes.
    wide_edges = merged.sized(-half).sized(half).edges()
    pairs = merged.space_check(int(round(SPACE_UM / dbu)), False, pya.Region.Euclidian, None,
                               int(round(RUN_UM / dbu)) + 1, None)
    found = []
    for pair in pairs.each():
        for edge in (pair.first, pair.second):
            if not (pya.Edges([edge]) & wide_edges).is_empty():
                found.append(pair)
                break
    return merged, found


def centre(pair, dbu):
    box = pair.bbox()
    return ((box.left + box.right) / 2 * dbu, (box.bottom + box.top) / 2 * dbu)


def check_layout(gds, top, min_shapes):
    layout = pya.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        say(f"FAIL wide_space {top}: can't read {gds}: {error}")
        return 1
    cell = layout.cell(top)
    if cell is None:
        say(f"FAIL wide_space {top}: no cell {top} in {gds}")
        return 1
    dbu = layout.dbu
    layer = layout.find_layer(*LAYER)
    region = pya.Region()
    if layer is not None:
        region = pya.Region(cell.begin_shapes_rec(layer))
    merged, found = markers(region, dbu)
    half = int(round(WIDE_UM / 2 / dbu))
    wide = merged.sized(-half).sized(half)
    say(f"{top}: {merged.count()} TopMetal2 polygons, {wide.count()} parts wider than {WIDE_UM} um")
    if merged.count() < min_shapes:
        say(f"FAIL wide_space {top}: {merged.count()} TopMetal2 polygons, {min_shapes} or more expected")
        return 1
    if found:
        found.sort(key=lambda pair: (-centre(pair, dbu)[1], centre(pair, dbu)[0]))
        places = ", ".join("(%.2f, %.2f)" % centre(pair, dbu) for pair in found[:SHOWN])
        more = f" and {len(found) - SHOWN} more" if len(found) > SHOWN else ""
        for pair in found:
            say(f"  {RULE} space {pair.distance() * dbu:.3f} um at (%.2f, %.2f)" % centre(pair, dbu))
        say(f"FAIL wide_space {top}: {len(found)} markers of {RULE} at {places}{more}")
        return 1
    say(f"PASS wide_space {top}: no space under {SPACE_UM} um beside a line wider than {WIDE_UM} um "
        f"over a run of more than {RUN_UM} um")
    return 0


def self_test():
    """Lines that break the rule and lines that keep it, 1 mm apart."""
    dbu = 0.001
    um = lambda value: int(round(value / dbu))
    cases = []

    def case(name, breaks, boxes):
        x0 = len(cases) * 1000.0
        cases.append((name, breaks, x0, [pya.Box(um(x0 + a), um(b), um(x0 + c), um(d)) for a, b, c, d in boxes]))

    case("two wide lines 4.0 um apart", True, [(0, 0, 200, 16), (0, 20, 200, 36)])
    case("two wide lines 5.0 um apart", False, [(0, 0, 200, 16), (0, 21, 200, 37)])
    case("wide and narrow line 4.9 um apart", True, [(0, 0, 200, 16), (0, 20.9, 200, 22.9)])
    case("wide and narrow line 4.0 um apart, run 50.0 um", False, [(0, 0, 200, 16), (100, 20, 150, 22)])
    case("wide and narrow line 4.0 um apart, run 50.2 um", True, [(0, 0, 200, 16), (100, 20, 150.2, 22)])
    case("two lines 5.0 um wide 2.0 um apart", False, [(0, 0, 200, 5), (0, 7, 200, 12)])
    case("notch 4.0 um wide between two wide arms", True, [(0, 0, 100, 16), (0, 20, 100, 36), (100, 0, 120, 36)])
    case("narrow lines 2.0 um apart", False, [(0, 0, 200, 2), (0, 4, 200, 6)])

    failed = 0
    for name, breaks, x0, boxes in cases:
        region = pya.Region()
        for box in boxes:
            region.insert(box)
        _, found = markers(region, dbu)
        flagged = bool(found)
        verdict = "ok" if flagged == breaks else "WRONG"
        failed += flagged != breaks
        say(f"  {verdict:5} {name}: {len(found)} markers, {'breaks' if breaks else 'keeps'} the rule")
    # All cases in one region must give the breaking ones alone
    region = pya.Region()
    for _, _, _, boxes in cases:
        for box in boxes:
            region.insert(box)
    _, found = markers(region, dbu)
    hit = {int(centre(pair, dbu)[0] // 1000) for pair in found}
    expected = {n for n, (_, breaks, _, _) in enumerate(cases) if breaks}
    if hit != expected:
        say(f"  WRONG together: markers in cases {sorted(hit)}, expected {sorted(expected)}")
        failed += 1
    if failed:
        say(f"FAIL wide_space_bad: {failed} of {len(cases) + 1} cases judged wrongly")
        return 1
    say(f"PASS wide_space_bad: the {len(expected)} breaking cases of {len(cases)} found, the others kept, alone and together")
    return 0


def main():
    names = globals()
    if names.get("selftest"):
        return self_test()
    for key in ("gds", "top"):
        if key not in names:
            say(f"FAIL wide_space: no -rd {key}=...")
            return 1
    return check_layout(names["gds"], names["top"], int(names.get("min_shapes", "0")))


sys.exit(main())
