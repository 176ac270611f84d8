import argparse
import sys


def read_table(path, key_columns, value_columns):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [name for name in key_columns + value_columns if name not in header]
        if missing:
            sys.exit(f"FAIL pad map: {path} has no column {', '.join(missing)}")
        rows = {}
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"FAIL pad map: {path} line {number} has {len(fields)} fields, expected {len(header)}")
            row = dict(zip(header, fields))
            key = tuple(row[name] for name in key_columns)
            if key in rows:
                sys.exit(f"FAIL pad map: {path} lists {' '.join(key)} twice")
            rows[key] = tuple(row[name] for name in value_columns)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pad-map", required=True, help="the committed pad map")
    parser.add_argument("--built", required=True, help="the table written from the database by views_pad_map.py")
    args = parser.parse_args()

    # the map names a supply pad by its net, so the built table's net column is compared
    committed = read_table(args.pad_map, ["side", "site"], ["pad", "cell"])
    built = read_table(args.built, ["side", "site"], ["net", "cell"])

    differences = 0
    for key in sorted(set(committed) | set(built), key=lambda key: (key[0], int(key[1]))):
        want = committed.get(key, ("missing", "missing"))
        have = built.get(key, ("missing", "missing"))
        if want != have:
            differences += 1
            print(f"FAIL pad map {key[0]} {key[1]}: map {' '.join(want)}, database {' '.join(have)}")
    if len(built) != 64:
        differences += 1
        print(f"FAIL pad map: the database gives {len(built)} sites, expected 64")
    if differences:
        sys.exit(f"FAIL pad map: {differences} differences between {args.pad_map} and {args.built}")
    print(f"PASS pad map: {len(built)} sites of {args.built} agree with {args.pad_map}")


if __name__ == "__main__":
    main()
