import os
import re
import sys

REGIONS = ("NORTH_QUAD", "MIDDLE_BAND", "SOUTH_QUAD", "BOTTOM_STRIP")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
CANNOT_RUN = (OSError, KeyError, ValueError, RuntimeError)


# SETTINGS

def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def numbers(settings, name):
    return [float(value) for value in settings[name].split()]


def script_arguments():
    # openroad -python passes the '--' that ends its own options
    return [word for word in sys.argv[1:] if word != "--"]


# DATABASE

def load_block(path):
    # Imported here because the scan shift script runs under plain python3,
    # which has no odb.
    import odb

    if not os.path.isfile(path):
        raise OSError(f"no database at {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    return db.getChip().getBlock()


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def area(box):
    return max(box[2] - box[0], 0) * max(box[3] - box[1], 0)


def clipped_area(box, window):
    return area((max(box[0], window[0]), max(box[1], window[1]),
                 min(box[2], window[2]), min(box[3], window[3])))


# VERDICT

def verdict(name, misses):
    for miss in misses:
        print(f"MISS {miss}")
    print(f"{name}: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


def run_check(name, main, *errors):
    try:
        status = main()
    except CANNOT_RUN + errors as error:
        print(f"{name}: cannot run: {error!r}")
        status = 2
    sys.exit(status)
