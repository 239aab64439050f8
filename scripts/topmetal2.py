import sys

import klayout.db as db

TOP_METAL2 = 134
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/6_final.gds"
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"TOPMETAL2 FAIL: {path} cannot be read ({error})")
        return 1
    top = layout.top_cell()
    dbu = layout.dbu

    # SHAPES
    # Drawing, pin and fill shapes count. Text is left out.
    metal = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TOP_METAL2 and info.datatype != 25:
            metal.insert(top.begin_shapes_rec(index))
    metal.merge()
    print(f"{path}: {metal.count()} TopMetal2 polygons, {metal.area() * dbu * dbu:.0f} um2")

    # NOTHING ON TOPMETAL2
    # TopMetal2 belongs to the chip, so any shape on it fails.
    failures = 0
    if metal.count():
        box = metal.bbox()
        print(
            f"TOPMETAL2 FAIL: shapes on TopMetal2 within ({box.left * dbu:.1f}, {box.bottom * dbu:.1f}) "
            f"to ({box.right * dbu:.1f}, {box.top * dbu:.1f})"
        )
        failures += 1

    # TM2.bR
    # Lines wider than 5 um are what is left after shrinking and regrowing by half that width.
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1
    close = metal.space_check(space, False, db.Metrics.Projection, None, run, None)
    pairs = [
        pair for pair in close.each()
        if db.Edges([pair.first]).interacting(wide).count() or db.Edges([pair.second]).interacting(wide).count()
    ]
    for pair in pairs[:20]:
        box = pair.bbox()
        print(
            f"TOPMETAL2 FAIL: {pair.distance() * dbu:.2f} um beside a wide line at "
            f"({box.left * dbu:.1f}, {box.bottom * dbu:.1f}) to ({box.right * dbu:.1f}, {box.top * dbu:.1f})"
        )
    if pairs:
        print(f"TOPMETAL2 FAIL: TM2.bR, {len(pairs)} spaces under {SPACE_UM} um beside a line wider than {WIDE_UM} um")
        failures += 1
    else:
        print(f"TM2.bR holds: no TopMetal2 line lies within {SPACE_UM} um of a wider line over {RUN_UM} um")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
