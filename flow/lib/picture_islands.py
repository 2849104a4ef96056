import sys

import klayout.lay as lay

# A white outline between black edges, at least 28 pixels across, so that
# an island of a few pixels still shows at the top's scale
OUTLINE = 0xFFFFFFFF
HALO = 0xFF000000
LEAST_HALF_SIZE = 14
LINE = 3

picture = lay.PixelBuffer.read_png(image)
width = picture.width()
height = picture.height()

# ISLAND BOXES
die = None
islands = []
with open(image + ".islands") as boxes:
    for line in boxes:
        fields = line.split()
        if fields[0] == "die":
            die = [float(value) for value in fields[1:3]]
        elif fields[0] == "island":
            islands.append([float(value) for value in fields[2:6]])
if die is None:
    print(f"picture: no die in {image}.islands", file=sys.stderr)
    sys.exit(1)

scale_x = width / die[0]
scale_y = height / die[1]


# OUTLINES
def draw(x0, y0, x1, y1, thickness, colour):
    for step in range(thickness):
        for x in range(max(x0 - step, 0), min(x1 + step, width - 1) + 1):
            for y in (y0 - step, y1 + step):
                if 0 <= y < height:
                    picture.set_pixel(x, y, colour)
        for y in range(max(y0 - step, 0), min(y1 + step, height - 1) + 1):
            for x in (x0 - step, x1 + step):
                if 0 <= x < width:
                    picture.set_pixel(x, y, colour)


for x0, y0, x1, y1 in islands:
    centre_x = (x0 + x1) / 2 * scale_x
    centre_y = height - (y0 + y1) / 2 * scale_y
    half_x = max((x1 - x0) / 2 * scale_x + 4, LEAST_HALF_SIZE)
    half_y = max((y1 - y0) / 2 * scale_y + 4, LEAST_HALF_SIZE)
    box = [round(centre_x - half_x), round(centre_y - half_y), round(centre_x + half_x), round(centre_y + half_y)]
    draw(box[0] - LINE, box[1] - LINE, box[2] + LINE, box[3] + LINE, 1, HALO)
    draw(*box, LINE, OUTLINE)
    draw(box[0] + 1, box[1] + 1, box[2] - 1, box[3] - 1, 1, HALO)

picture.write_png(image)
print(f"picture: {len(islands)} spare islands outlined in {image}")
