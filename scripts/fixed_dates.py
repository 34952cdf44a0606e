#!/usr/bin/env python3
import argparse
import os
import struct
import sys
import time

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
ENDSTR = 0x07
INT16 = 0x02
DATE_BYTES = 24

SPEF_DATE = b"*DATE"
SPEF_HEADER_END = (b"*NAME_MAP", b"*POWER_NETS", b"*GROUND_NETS", b"*PORTS", b"*PHYSICAL_PORTS", b"*DEFINE",
                   b"*PDEFINE", b"*VARIATION_PARAMETERS", b"*D_NET", b"*R_NET", b"*D_PNET", b"*R_PNET")
SPEF_DATE_FORMAT = "%H:%M:%S %A %B %d, %Y"


class DateError(Exception):
    pass


def kind_of(path):
    if path.endswith(".gds"):
        return "gds"
    if path.endswith(".spef"):
        return "spef"
    return None


def gds_date_offsets(data, path):
    """Offsets of the 24-byte date fields of the BGNLIB and BGNSTR records, found by walking the record stream."""
    record = struct.Struct(">HBB")
    size = len(data)
    offsets = []
    position = 0
    libraries = 0
    open_structure = False
    first = True
    while True:
        if position + 4 > size:
            raise DateError(f"{path}: not a well-formed GDS stream: no ENDLIB record before the end of the file "
                            f"({size} bytes)")
        length, kind, data_type = record.unpack_from(data, position)
        if length < 4 or length % 2:
            raise DateError(f"{path}: not a well-formed GDS stream: record at byte {position} has length {length}")
        if position + length > size:
            raise DateError(f"{path}: not a well-formed GDS stream: record at byte {position} runs past the end "
                            f"of the file ({position + length} of {size} bytes)")
        if first and kind != HEADER:
            raise DateError(f"{path}: not a well-formed GDS stream: does not begin with a HEADER record")
        first = False

        if kind in (BGNLIB, BGNSTR):
            name = "BGNLIB" if kind == BGNLIB else "BGNSTR"
            if length != 4 + DATE_BYTES or data_type != INT16:
                raise DateError(f"{path}: not a well-formed GDS stream: {name} at byte {position} holds "
                                f"{length - 4} bytes of data type {data_type}, not two dates")
            if kind == BGNLIB:
                libraries += 1
                if libraries > 1:
                    raise DateError(f"{path}: not a well-formed GDS stream: a second BGNLIB at byte {position}")
            else:
                if libraries == 0 or open_structure:
                    raise DateError(f"{path}: not a well-formed GDS stream: BGNSTR at byte {position} "
                                    f"outside a library or inside another structure")
                open_structure = True
            offsets.append(position + 4)
        elif kind == ENDSTR:
            if not open_structure:
                raise DateError(f"{path}: not a well-formed GDS stream: ENDSTR at byte {position} without BGNSTR")
            open_structure = False
        elif kind == ENDLIB:
            if libraries != 1 or open_structure:
                raise DateError(f"{path}: not a well-formed GDS stream: ENDLIB at byte {position} without "
                                f"a library or inside a structure")
            position += length
            break
        position += length

    # writers may pad the stream to a whole block with zeros
    if data.count(0, position) != size - position:
        raise DateError(f"{path}: not a well-formed GDS stream: {size - position} bytes after ENDLIB "
                        f"that are not padding")
    return offsets


def spef_date_span(data, path):
    """Start and end of the text between the quotes of the header's *DATE line."""
    position = 0
    size = len(data)
    while position < size:
        end = data.find(b"\n", position)
        if end < 0:
            end = size
        line = data[position:end]
        if line.startswith(SPEF_HEADER_END):
            break
        if line.startswith(SPEF_DATE) and line[len(SPEF_DATE):len(SPEF_DATE) + 1].isspace():
            start = data.find(b'"', position, end)
            stop = data.find(b'"', start + 1, end) if start >= 0 else -1
            if start < 0 or stop < 0:
                raise DateError(f"{path}: *DATE line without a quoted date: {line.decode(errors='replace')}")
            return start + 1, stop
        position = end + 1
    raise DateError(f"{path}: no *DATE line in the SPEF header")


def date_spans(data, kind, path):
    if kind == "gds":
        return [(offset, offset + DATE_BYTES) for offset in gds_date_offsets(data, path)]
    if kind == "spef":
        return [spef_date_span(data, path)]
    raise DateError(f"{path}: neither GDS (.gds) nor SPEF (.spef)")


def date_text(kind, seconds):
    """The bytes that stand in each date field, all zero or empty when seconds is None."""
    if kind == "gds":
        if seconds is None:
            return bytes(DATE_BYTES)
        moment = time.gmtime(seconds)
        fields = (moment.tm_year, moment.tm_mon, moment.tm_mday, moment.tm_hour, moment.tm_min, moment.tm_sec)
        return struct.pack(">12h", *(fields * 2))
    if seconds is None:
        return b""
    return time.strftime(SPEF_DATE_FORMAT, time.gmtime(seconds)).encode()


def splice(data, spans, text):
    pieces = []
    last = 0
    for start, stop in spans:
        pieces += [data[last:start], text]
        last = stop
    pieces.append(data[last:])
    return b"".join(pieces)


def main():
    parser = argparse.ArgumentParser(
        description="Set the dates inside GDS and SPEF files to a fixed time, in place.")
    parser.add_argument("--date", required=True, help="seconds since the epoch")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    if not args.date.isdigit():
        sys.exit(f"--date must be seconds since the epoch, got {args.date!r}")
    seconds = int(args.date)
    shown = time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime(seconds))

    for path in args.files:
        kind = kind_of(path)
        try:
            if not os.path.isfile(path):
                raise DateError(f"{path}: no such file")
            with open(path, "rb") as handle:
                data = handle.read()
            spans = date_spans(data, kind, path)
        except DateError as error:
            sys.exit(str(error))
        dated = splice(data, spans, date_text(kind, seconds))

        temporary = path + ".dating"
        with open(temporary, "wb") as handle:
            handle.write(dated)
        os.replace(temporary, path)
        if kind == "gds":
            print(f"{path}: {len(spans)} library and structure date records set to {shown}")
        else:
            print(f"{path}: *DATE set to {shown}")


if __name__ == "__main__":
    main()
