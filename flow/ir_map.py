import argparse

import numpy
import pandas


def colour(fraction):
    # Dark blue through green and yellow to red.
    stops = numpy.array([[0, 0, 96], [0, 128, 255], [0, 200, 80], [255, 220, 0], [230, 0, 0]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    step = (position - low)[..., None]
    return (stops[low] * (1 - step) + stops[low + 1] * step).astype(numpy.uint8)


def main():
    parser = argparse.ArgumentParser(description="Draws the worst static drop in each bin of the die from sign-off's pin voltages.")
    parser.add_argument("--voltages", required=True, help="NET.voltage.csv of the sign-off's ir folder")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, whose drop is its voltage")
    parser.add_argument("--scale", type=float, required=True, help="drop in percent of the supply at the top of the scale")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--out", required=True, help="PPM file")
    args = parser.parse_args()

    table = pandas.read_csv(args.voltages)
    if table.empty:
        raise SystemExit(f"ir_map: {args.voltages} holds no pin")
    volts = table["Voltage"].to_numpy()
    drop = volts if args.ground else args.supply - volts
    percent = 100.0 * drop / args.supply
    x = (table["X location"].to_numpy() / args.bin).astype(int)
    y = (table["Y location"].to_numpy() / args.bin).astype(int)

    grid = numpy.full((y.max() + 1, x.max() + 1), -1.0)
    numpy.maximum.at(grid, (y, x), percent)
    image = colour(grid / args.scale)
    image[grid < 0] = (255, 255, 255)
    image = image[::-1]

    with open(args.out, "wb") as picture:
        picture.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
        picture.write(image.tobytes())
    worst = numpy.argmax(percent)
    print(f"ir_map: worst {percent[worst]:.2f}% at ({table['X location'][worst]:.1f}, {table['Y location'][worst]:.1f}) um, "
          f"scale 0 to {args.scale}%, {image.shape[1]} x {image.shape[0]} bins of {args.bin} um")


if __name__ == "__main__":
    main()
