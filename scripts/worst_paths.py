# ============================================================================
# worst_paths.py : worst paths of a timing report, one line each
# ============================================================================

import re
import sys


def paths(report):
    start = end = None
    for line in open(report):
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        else:
            match = re.match(r"\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match and start and end:
                yield float(match.group(1)), start, end
                start = end = None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: worst_paths.py REPORT COUNT")
    found = sorted(paths(sys.argv[1]))
    if not found:
        sys.exit(f"{sys.argv[1]}: no path with a slack")
    for slack, start, end in found[: int(sys.argv[2])]:
        print(f"{1000 * slack:8.1f} ps  {start}  ->  {end}")


if __name__ == "__main__":
    main()
