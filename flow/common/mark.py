# ============================================================================
# mark.py  Marked cells drawn onto a layout picture
# ============================================================================
import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    assert data[:8] == b"\x89PNG\r\n\x1a\n", f"{path} is not a PNG"
    position = 8
    chunks = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks += body
        position += 12 + length
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"FAIL mark: {path} is not 8-bit RGB or RGBA without interlace")
    step = 3 if colour == 2 else 4
    raw = zlib.decompress(chunks)
    stride = width * step
    rows = []
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for i in range(stride):
            left = line[i - step] if i >= step else 0
            up = previous[i]
            corner = previous[i - step] if i >= step else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                near = min((abs(guess - left), 0, left), (abs(guess - up), 1, up),
                           (abs(guess - corner), 2, corner))[2]
                line[i] = (line[i] + near) & 255
        rows.append(line)
        previous = line
    return width, height, step, rows


def write_png(path, width, height, step, rows):
    colour = 2 if step == 3 else 6
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, colour, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# boxes file: first line die width and height in um, then one box a line
png, boxes, out = sys.argv[1:4]
width, height, step, rows = read_png(png)
lines = open(boxes).read().split("\n")
die_width, die_height = (float(value) for value in lines[0].split())
scale_x = width / die_width
scale_y = height / die_height
count = 0
for line in lines[1:]:
    if not line.strip():
        continue
    x0, y0, x1, y1 = (float(value) for value in line.split())
    left = int(x0 * scale_x)
    right = max(int(x1 * scale_x), left + 2)
    top = int((die_height - y1) * scale_y)
    bottom = max(int((die_height - y0) * scale_y), top + 2)
    for y in range(max(top, 0), min(bottom + 1, height)):
        for x in range(max(left, 0), min(right + 1, width)):
            rows[y][x * step:x * step + 3] = b"\xff\x30\x30"
    count += 1
write_png(out, width, height, step, rows)
print(f"mark: {count} cells drawn on {out}")
if count == 0:
    sys.exit("FAIL mark: no cell to draw")
