import pathlib

PENDING = pathlib.Path("signoff/pending")


def pending_keys():
    keys = set()
    for line in PENDING.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def check_levels(usage, pairs, prefix, read, judge):
    """Reads each level's report and judges it against the open items.

    read(path) gives the measured value or raises OSError or ValueError;
    judge(key, value, report, listed) prints its verdict and returns True
    when the level passes.
    """
    if not pairs or len(pairs) % 2:
        print(f"usage: {usage}")
        return 2
    keys = pending_keys()
    failed = False
    for level, report in zip(pairs[0::2], pairs[1::2]):
        key = f"{prefix}{level}"
        try:
            value = read(pathlib.Path(report))
        except (OSError, ValueError) as error:
            print(f"FAIL {key}: {error}")
            failed = True
            continue
        if not judge(key, value, report, key in keys):
            failed = True
    return 1 if failed else 0
