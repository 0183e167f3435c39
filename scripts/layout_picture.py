# ============================================================================
# layout_picture.py : small PNG of a placed design, coloured by unit
# ============================================================================

import argparse
import struct
import zlib

import odb

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=640)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Colours by the leading name of an instance
# ----------------------------------------------------------------------------

UNIT_COLOURS = [
    ("u_feeder",      (214, 120,  40)),
    ("u_llr_reorder", ( 60, 140, 200)),
    ("u_opgen",       (150,  80, 180)),
    ("u_stall_ctrl",  (200,  40,  40)),
    ("u_ring_node",   ( 90, 160,  90)),
    ("u_forward",     (214, 120,  40)),
    ("u_warmup",      (230, 170,  60)),
    ("u_backward",    ( 60, 140, 200)),
    ("u_acs",         (150,  80, 180)),
    ("u_alpha",       ( 90, 160,  90)),
    ("u_samples",     (200,  40,  40)),
    ("u_llr",         ( 40, 170, 170)),
]
OTHER_CELL = (150, 150, 150)
MACRO      = (70, 70, 70)
BACKGROUND = (255, 255, 255)
CORE_EDGE  = (0, 0, 0)

def colour_of(instance):
    name = instance.getName().replace("\\", "")
    for prefix, colour in UNIT_COLOURS:
        if name.startswith(prefix) or ("/" + prefix) in name or ("." + prefix) in name:
            return colour
    return OTHER_CELL

# ----------------------------------------------------------------------------
# Read the database
# ----------------------------------------------------------------------------

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
die   = block.getDieArea()
scale = arguments.width / die.dx()
height = max(1, int(die.dy() * scale))
width  = arguments.width
pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

def fill(shape, colour, outline=False):
    box    = odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
    left   = int((box.xMin() - die.xMin()) * scale)
    right  = int((box.xMax() - die.xMin()) * scale)
    bottom = int((box.yMin() - die.yMin()) * scale)
    top    = int((box.yMax() - die.yMin()) * scale)
    left, right = max(0, left), min(width - 1, max(left, right))
    bottom, top = max(0, bottom), min(height - 1, max(bottom, top))
    for y in range(bottom, top + 1):
        row = pixels[height - 1 - y]
        for x in range(left, right + 1):
            if outline and bottom < y < top and left < x < right:
                continue
            row[3 * x:3 * x + 3] = bytes(colour)

# ----------------------------------------------------------------------------
# Draw cells, then macros on top
# ----------------------------------------------------------------------------

macros = []
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        macros.append(instance)
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST"):
        continue
    if instance.isPlaced():
        fill(instance.getBBox(), colour_of(instance))

for instance in macros:
    fill(instance.getBBox(), MACRO)
    fill(instance.getBBox(), CORE_EDGE, outline=True)

fill(block.getCoreArea(), CORE_EDGE, outline=True)

# ----------------------------------------------------------------------------
# Write the PNG
# ----------------------------------------------------------------------------

def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(arguments.png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
