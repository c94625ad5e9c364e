import csv
import struct
import sys
import zlib

SCALE = 2  # pixels per um

squares = list(csv.DictReader(open(sys.argv[1])))
for square in squares:
    for key in list(square):
        if key != "kind":
            square[key] = float(square[key])


def ratio(square):
    # Over a partition only M7 is the top's; elsewhere the fuller direction counts.
    if square["kind"] == "partition":
        return square["m7_usage"] / square["m7_capacity"] if square["m7_capacity"] else 0.0
    return max(square[d + "_usage"] / square[d + "_capacity"] if square[d + "_capacity"] else 0.0 for d in "hv")


def colour(value):
    # blue when empty, through green and yellow to red when full, white above full
    if value > 1.0:
        return (255, 255, 255)
    if value < 0.5:
        return (0, int(value * 2 * 160), 160)
    part = (value - 0.5) * 2
    return (int(255 * part), int(200 * (1 - part) + 55), 0)


width = int(max(s["x1"] for s in squares) * SCALE) + 1
height = int(max(s["y1"] for s in squares) * SCALE) + 1
pixels = [bytearray(3 * width) for _ in range(height)]
for square in squares:
    if square["kind"] == "outside":
        continue
    shade = bytes(colour(ratio(square)))
    if square["kind"] == "partition":
        shade = bytes(c // 2 + 40 for c in shade)
    x0, x1 = int(square["x0"] * SCALE), int(square["x1"] * SCALE)
    for y in range(int(square["y0"] * SCALE), int(square["y1"] * SCALE)):
        pixels[height - 1 - y][3 * x0:3 * x1] = shade * (x1 - x0)

raw = b"".join(b"\x00" + bytes(line) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(sys.argv[2], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))

# REGIONS
# The spine lies between the columns, the foot below the lowest band, the strip between it and the notch.
columns = [s for s in squares if s["kind"] == "partition"]
centre = max(s["x1"] for s in squares) / 2
spine_left = max(s["x1"] for s in columns if s["x1"] < centre)
spine_right = min(s["x0"] for s in columns if s["x0"] > centre)
band_bottom = min(s["y0"] for s in columns)
regions = {
    "spine": lambda s: s["kind"] == "top" and spine_left <= s["x0"] and s["x1"] <= spine_right and s["y0"] >= band_bottom,
    "foot": lambda s: s["kind"] == "top" and s["x1"] <= spine_right and s["y1"] <= band_bottom,
    "strip": lambda s: s["kind"] == "top" and s["x0"] >= spine_right and s["y1"] <= band_bottom,
    "over partitions (M7)": lambda s: s["kind"] == "partition",
}
print("region                 squares  mean use  worst use  overflow")
for name, inside in regions.items():
    chosen = [s for s in squares if inside(s)]
    values = [ratio(s) for s in chosen]
    overflow = sum(s["h_overflow"] + s["v_overflow"] for s in chosen)
    print(f"{name:22s} {len(chosen):8d} {sum(values) / len(values):9.2f} {max(values):10.2f} {overflow:9.0f}")
