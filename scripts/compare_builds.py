#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import struct
import sys

RESULTS = ["1_synth.v", "8_final.odb", "8_final.def", "8_final.v", "8_final.spef", "8_final.gds"]
VIEWS = ["views/{level}.lef", "views/{level}_SS.lib", "views/{level}_TT.lib", "views/{level}_FF.lib"]
TOP_RESULTS = ["1_synth.v", "7_ports.odb", "8_final.odb", "8_final.def", "8_final.v", "8_final.gds",
               "prach_top_assembled.gds"]

# GDS records whose data is a date: BGNLIB and BGNSTR
GDS_DATED = {0x01, 0x05}


def gds_digest(path):
    digest = hashlib.sha256()
    data = path.read_bytes()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {position}")
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        chunk = data[position:position + length]
        digest.update(chunk[:4] if record in GDS_DATED else chunk)
        position += length
        if record == 0x04:
            break
    return digest.hexdigest()


def text_digest(path, dated):
    text = path.read_bytes()
    if dated:
        text = re.sub(rb"^\*DATE .*$", b"*DATE", text, count=1, flags=re.M)
    return hashlib.sha256(text).hexdigest()


def digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    return text_digest(path, path.suffix == ".spef")


def main():
    parser = argparse.ArgumentParser(description="Compares the results of two build folders, ignoring dates.")
    parser.add_argument("first", type=pathlib.Path)
    parser.add_argument("second", type=pathlib.Path)
    parser.add_argument("--levels", default="prach_slice prach_correlator prach_top")
    args = parser.parse_args()

    differ = 0
    missing = 0
    for level in args.levels.split():
        names = TOP_RESULTS if level == "prach_top" else RESULTS + [view.format(level=level) for view in VIEWS]
        for name in names:
            paths = [folder / level / name for folder in (args.first, args.second)]
            absent = [str(path) for path in paths if not path.is_file()]
            if absent:
                print(f"MISSING  {level}/{name}: {', '.join(absent)}")
                missing += 1
                continue
            same = digest(paths[0]) == digest(paths[1])
            differ += not same
            print(f"{'same   ' if same else 'DIFFERS'}  {level}/{name}")
    print(f"compare_builds: {differ} differ, {missing} missing")
    return 1 if differ or missing else 0


if __name__ == "__main__":
    sys.exit(main())
