import re
import sys

COLUMNS = ("edge", "index", "pad", "signal", "cell", "direction")
BORDER = re.compile(r"^=+( +=+)+\s*$")


def read_database(path):
    pads = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            row = dict(zip(COLUMNS, fields))
            pads[(row["edge"], int(row["index"]))] = row
    return pads


def read_document(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    borders = [number for number, line in enumerate(lines) if BORDER.match(line)]
    if len(borders) < 3:
        sys.exit(f"{path}: no pad table found")
    first, second, third = borders[:3]
    spans = [match.span() for match in re.finditer(r"=+", lines[first])]
    header = [cut(lines[first + 1], span, last).lower() for last, span in flagged(spans)]
    if header[: len(COLUMNS)] != list(COLUMNS):
        sys.exit(f"{path}:{first + 2}: table columns are {header}, expected {list(COLUMNS)} first")

    pads = {}
    for number in range(second + 1, third):
        line = lines[number]
        if not line.strip():
            continue
        cells = [cut(line, span, last) for last, span in flagged(spans)]
        if not cells[0] or not cells[1].isdigit():
            sys.exit(f"{path}:{number + 1}: unparsed line: {line}")
        row = dict(zip(COLUMNS, (cell.replace("``", "") for cell in cells)))
        key = (row["edge"], int(row["index"]))
        if key in pads:
            sys.exit(f"{path}:{number + 1}: {row['edge']} {row['index']} is listed twice")
        pads[key] = row
    return pads


def flagged(spans):
    return [(number == len(spans) - 1, span) for number, span in enumerate(spans)]


def cut(line, span, last):
    start, end = span
    return (line[start:] if last else line[start:end]).strip()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: integration_pinout.py PADS_TSV PINOUT_RST")
    database = read_database(sys.argv[1])
    document = read_document(sys.argv[2])
    if not database:
        sys.exit(f"{sys.argv[1]}: no pads")

    misses = []
    for key in sorted(set(database) | set(document)):
        edge, index = key
        if key not in document:
            misses.append(f"{edge} {index}: {database[key]['pad']} is in the database, not in the document")
            continue
        if key not in database:
            misses.append(f"{edge} {index}: {document[key]['pad']} is in the document, not in the database")
            continue
        for column in COLUMNS[2:]:
            if database[key][column] != document[key][column]:
                misses.append(f"{edge} {index} {column}: document {document[key][column]!r}, "
                              f"database {database[key][column]!r}")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"FAIL {sys.argv[2]}: {len(misses)} differences from the pad ring of the database")
        sys.exit(1)
    print(f"PASS {sys.argv[2]}: {len(database)} pads match the pad ring of the database")


if __name__ == "__main__":
    main()
