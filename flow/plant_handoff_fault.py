import os
import re
import shutil
import sys

STRIP_UM = 64.26
TRACK_UM = 0.42
VIEWS = ("codling_bhd.gds", "codling_bhd.lef", "codling_bhd.v", "codling_bhd_func.sdc", "codling_bhd_shift.sdc")


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def move_rects(lines, pin, dy):
    """Moves every RECT of one LEF pin by dy um."""
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        if line.strip() == f"PIN {pin}":
            inside = True
        elif line.strip() == f"END {pin}":
            inside = False
        elif inside and line.strip().startswith("RECT"):
            x0, y0, x1, y1 = line.split()[1:5]
            y0, y1 = (f"{float(value) + dy:.3f}".rstrip("0").rstrip(".") for value in (y0, y1))
            lines[index] = f"        RECT  {x0} {y0} {x1} {y1} ;\n"
            moved += 1
    if not moved:
        raise ValueError(f"no RECT of pin {pin}")


def die_bottom(lines):
    """South edge of the abstract in um, from its ORIGIN."""
    for line in lines:
        words = line.split()
        if words[:1] == ["ORIGIN"]:
            return -float(words[2])
    return 0.0


def south_pins(lines, bottom):
    """Signal pins with a shape on the south edge."""
    names, name, signal = [], None, False
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            name, signal = words[1], False
        elif words[:2] == ["USE", "SIGNAL"]:
            signal = True
        elif words[:1] == ["RECT"] and signal and float(words[2]) == bottom and name not in names:
            names.append(name)
    return names


def main():
    fault, source, target = sys.argv[1:4]
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)

    # UNCHANGED VIEWS
    # Every view is linked from the source folder, and the planted one is then replaced by a changed copy.
    for name in sorted(os.listdir(source)):
        if name in VIEWS or name.endswith((".lib", ".spef")):
            os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))

    def replace(name, text):
        os.unlink(os.path.join(target, name))
        with open(os.path.join(target, name), "w") as output:
            output.write(text)

    def read(name):
        with open(os.path.join(source, name)) as view:
            return view.read()

    # PLANT ONE FAULT
    if fault == "lef_pin_moved":
        # near_valid moves north by one Metal3 track, still on the west edge
        lines = read("codling_bhd.lef").splitlines(keepends=True)
        move_rects(lines, "near_valid", TRACK_UM)
        replace("codling_bhd.lef", "".join(lines))
    elif fault in ("lef_south_raised", "lef_west_moved"):
        # every south pin rises by the strip, which is no fault, and near_valid then moves by one track
        lines = read("codling_bhd.lef").splitlines(keepends=True)
        bottom = die_bottom(lines)
        if bottom == 0.0:
            raised = south_pins(lines, bottom)
            for pin in raised:
                move_rects(lines, pin, STRIP_UM)
            print(f"raised {len(raised)} south pins by {STRIP_UM} um")
        elif bottom == STRIP_UM:
            # A reduced abstract already has its south edge at the top of the strip. Its pins are left in place, and
            # the copy is compared with the base abstract.
            print(f"kept {len(south_pins(lines, bottom))} south pins of the reduced abstract at {bottom} um")
        else:
            raise ValueError(f"south edge at {bottom} um, neither the base nor the reduced outline")
        if fault == "lef_west_moved":
            move_rects(lines, "near_valid", TRACK_UM)
        replace("codling_bhd.lef", "".join(lines))
    elif fault == "lib_arc_removed":
        # far_data[5] loses its setup check and keeps its hold check
        text = read("codling_bhd_slow.lib")
        pin = text.index('pin("far_data[5]")')
        pin_end = group_end(text, pin)
        setup = text.index("timing_type : setup_rising;", pin, pin_end)
        timing = text.rindex("timing()", pin, setup)
        replace("codling_bhd_slow.lib", text[:timing] + text[group_end(text, timing):])
    elif fault == "lib_truncated":
        # the typical model ends halfway
        text = read("codling_bhd_typ.lib")
        replace("codling_bhd_typ.lib", text[: len(text) // 2])
    elif fault == "lib_corner_swapped":
        # the fast model carries the slow corner's arcs under its own library name
        text = read("codling_bhd_slow.lib")
        text, count = re.subn(r"^library \(codling_bhd_slow\)", "library (codling_bhd_fast)", text, flags=re.M)
        if count != 1:
            raise ValueError("no library codling_bhd_slow in codling_bhd_slow.lib")
        replace("codling_bhd_fast.lib", text)
    elif fault == "gds_topmetal2":
        # a 10 um square on TopMetal2 over the logic band
        import klayout.db as db

        layout = db.Layout()
        layout.read(os.path.join(source, "codling_bhd.gds"))
        layer = layout.layer(134, 0)
        layout.top_cell().shapes(layer).insert(db.DBox(600.0, 1200.0, 610.0, 1210.0))
        os.unlink(os.path.join(target, "codling_bhd.gds"))
        layout.write(os.path.join(target, "codling_bhd.gds"))
    else:
        print(f"unknown fault {fault}")
        return 1
    print(f"planted {fault} in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
