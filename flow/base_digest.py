import hashlib
import os
import struct
import sys

# the base layout's databases, netlists and layout, relative to its build folder
STAGE_FILES = [
    "synth/brora_dpd.v",
    "floorplan/brora_dpd.odb",
    "pdn/brora_dpd.odb",
    "place/brora_dpd.odb",
    "scan/brora_dpd.odb",
    "cts/brora_dpd.odb",
    "groute/brora_dpd.odb",
    "droute/brora_dpd.odb",
    "droute/brora_dpd.spef",
    "eco/brora_dpd.odb",
    "final/brora_dpd.odb",
    "final/brora_dpd.def",
    "final/brora_dpd.v",
    "final/brora_dpd.pwr.v",
    "final/brora_dpd.spef",
    "final/brora_dpd.gds",
]

GDS_BGNLIB = 0x0102
GDS_BGNSTR = 0x0502


def fail(message):
    print(f"base digest: FAIL: {message}")
    sys.exit(1)


# the GDS library and structure records carry the time they were written;
# those twelve date words are left out, every other byte counts
def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            fail(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            fail(f"{path}: record of length {length} at byte {offset} runs past the file")
        record = data[offset:offset + length]
        if kind in (GDS_BGNLIB, GDS_BGNSTR):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
    return digest.hexdigest()


# an extracted SPEF names the day it was written on its date line
def spef_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    if path.endswith(".spef"):
        return spef_digest(path)
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def digests(build):
    result = {}
    for name in STAGE_FILES:
        path = os.path.join(build, name)
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        result[name] = file_digest(path)
    return result


def read_list(path):
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if len(words) != 2 or len(words[0]) != 64:
                fail(f"{path}:{number}: cannot read '{text}'")
            listed[words[1]] = words[0]
    if sorted(listed) != sorted(STAGE_FILES):
        fail(f"{path} lists {len(listed)} files, not the {len(STAGE_FILES)} of the base layout")
    return listed


mode = sys.argv[1] if len(sys.argv) > 1 else ""
if mode == "write" and len(sys.argv) == 5:
    build, out, run = sys.argv[2:5]
    found = digests(build)
    with open(out, "w") as handle:
        handle.write(f"# written by flow/base_digest.py, which make base-digest runs, from the build of run {run}\n")
        handle.write("# sha256 of each file; GDS date words and SPEF date lines left out\n")
        for name in STAGE_FILES:
            handle.write(f"{found[name]}  {name}\n")
    print(f"base digest: {len(found)} files written to {out}")
elif mode == "check" and len(sys.argv) == 4:
    build, listing = sys.argv[2:4]
    listed = read_list(listing)
    found = digests(build)
    differ = [name for name in STAGE_FILES if found[name] != listed[name]]
    for name in STAGE_FILES:
        print(f"{'equal' if name not in differ else 'DIFFER'}  {name}")
    if differ:
        fail(f"{len(differ)} of {len(STAGE_FILES)} files differ from {listing}")
    print(f"base digest: pass, {len(STAGE_FILES)} files equal to {listing}")
else:
    fail("usage: base_digest.py write BUILD LIST RUN | check BUILD LIST")
