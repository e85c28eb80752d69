"""Marks a PNG layout picture as generated, naming the target that makes it."""
import struct
import sys
import zlib

path, note = sys.argv[1], sys.argv[2]
with open(path, "rb") as image:
    data = image.read()
if b"tEXtComment\x00" in data:
    sys.exit(0)
signature, rest = data[:8], data[8:]
payload = b"Comment\x00" + note.encode("latin-1")
chunk = struct.pack(">I", len(payload)) + b"tEXt" + payload
chunk += struct.pack(">I", zlib.crc32(b"tEXt" + payload) & 0xFFFFFFFF)
header_end = 8 + 4 + 4 + 13 + 4
with open(path, "wb") as image:
    image.write(signature + rest[:header_end - 8] + chunk + rest[header_end - 8:])
