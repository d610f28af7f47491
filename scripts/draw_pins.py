#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# sky130 layer numbers: pin shapes on datatype 16, metal on 20, with the kit's least width and spacing (um).
LAYERS = {"met2": (69, 0.14, 0.14), "met3": (70, 0.30, 0.30)}
PIN, DRAWING = 16, 20
WINDOW = 1.0


def shapes_near(layout, cell, layer, box):
    return db.Region(cell.begin_shapes_rec_touching(layer, box))


def faults(layout, cell, layer, pins, width, space):
    """Width and spacing errors of the metal around each pin, as edge pairs."""
    dbu = layout.dbu
    found = 0
    for pin in pins:
        window = pin.enlarged(int(WINDOW / dbu), int(WINDOW / dbu))
        metal = shapes_near(layout, cell, layer, window).merged()
        found += metal.width_check(int(round(width / dbu))).interacting(db.Region(window)).count()
        found += metal.space_check(int(round(space / dbu))).interacting(db.Region(window)).count()
    return found


def nearest_shift(pin, others, space, dbu):
    """Shift along the edge that leaves the pin half the least spacing from its nearest neighbour."""
    horizontal = pin.width() > pin.height()
    best = None
    for other in others:
        if other == pin:
            continue
        if horizontal:
            gap = other.bottom - pin.top if other.bottom > pin.top else pin.bottom - other.top
            sign = 1 if other.bottom > pin.top else -1
            aligned = other.left < pin.right and pin.left < other.right
        else:
            gap = other.left - pin.right if other.left > pin.right else pin.left - other.right
            sign = 1 if other.left > pin.right else -1
            aligned = other.bottom < pin.top and pin.bottom < other.top
        if aligned and gap > 0 and (best is None or gap < best[0]):
            best = (gap, sign)
    if best is None:
        raise SystemExit("no neighbour pin to damage against")
    step = best[1] * (best[0] - int(space / 2 / dbu))
    return db.Vector(0, step) if horizontal else db.Vector(step, 0)


def draw(source, target, damage=False):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    dbu = layout.dbu
    failures = 0
    for name, (number, width, space) in LAYERS.items():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawing = layout.layer(number, DRAWING)
        pins = [shape.box for shape in top.shapes(pin_layer).each() if shape.is_box()]
        before = faults(layout, top, drawing, pins, width, space)
        uncovered = sum(1 for pin in pins if not (db.Region(pin) - shapes_near(layout, top, drawing, pin)).is_empty())
        drawn = list(pins)
        if damage and pins:
            drawn[0] = pins[0].moved(nearest_shift(pins[0], pins, space, dbu))
        for box in drawn:
            top.shapes(drawing).insert(box)
        after = faults(layout, top, drawing, pins, width, space)
        added = after - before
        print(f"{name}: {len(pins)} pins, {uncovered} not fully drawn before, "
              f"width and spacing errors near the pins {before} before, {after} after")
        if added > 0:
            print(f"FAIL {name}: drawing the pins added {added} width or spacing errors")
            failures += 1
    if failures == 0 and target:
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        layout.write(target, options)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Draws every top-level pin shape of a sky130 GDS on its metal")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", action="store_true", help="also draw one pin beside its neighbour and show that the check fails")
    args = parser.parse_args()

    status = 1 if draw(args.gds, args.out) else 0
    print("pins drawn" if status == 0 else "pins not drawn")
    if args.fault:
        caught = draw(args.gds, None, damage=True)
        print(f"damaged copy: {'caught' if caught else 'NOT caught'}")
        if not caught:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
