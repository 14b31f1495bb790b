"""Copy a PNG image, adding a text chunk that says how it was made; fail if the input is not a whole PNG image."""
import struct
import sys
import zlib

SIGNATURE = b"\x89PNG\r\n\x1a\n"


def chunks(data):
    offset = len(SIGNATURE)
    while offset + 12 <= len(data):
        length, kind = struct.unpack(">I4s", data[offset:offset + 8])
        end = offset + 12 + length
        if end > len(data):
            break
        yield kind, data[offset:end]
        offset = end


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def main():
    source, target, note = sys.argv[1:4]
    try:
        data = open(source, "rb").read()
    except OSError as error:
        sys.exit(f"png_note: {error}")
    found = list(chunks(data)) if data.startswith(SIGNATURE) else []
    if not found or found[0][0] != b"IHDR" or found[-1][0] != b"IEND":
        sys.exit(f"png_note: {source} is not a whole PNG image")
    width, height = struct.unpack(">II", found[0][1][8:16])
    if not width or not height:
        sys.exit(f"png_note: {source} is empty")

    kept = [raw for kind, raw in found[1:] if not (kind == b"tEXt" and raw[8:].startswith(b"Comment\0"))]
    with open(target, "wb") as out:
        out.write(SIGNATURE + found[0][1] + chunk(b"tEXt", b"Comment\0" + note.encode("latin-1")) + b"".join(kept))
    print(f"{target}: {width} x {height}")


if __name__ == "__main__":
    main()
