import argparse
import hashlib
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--entry", action="append", required=True, metavar="VIEW|FILE|SOURCE|GENERATOR")
    args = parser.parse_args()

    rows = ["view\tfile\tsource\tgenerator\tsha256"]
    missing = []
    changed = []
    for entry in args.entry:
        fields = entry.split("|")
        if len(fields) != 4:
            sys.exit(f"FAIL manifest: entry {entry} needs four fields")
        view, name, source, generator = fields
        path = Path(args.out).parent / name
        if not path.is_file() or path.stat().st_size == 0:
            missing.append(name)
            continue
        digest = sha256(path)
        # a copied view must still be the file that sign-off read
        if generator.endswith("copied") and (not Path(source).is_file() or sha256(source) != digest):
            changed.append(name)
        rows.append(f"{view}\t{name}\t{source}\t{generator}\t{digest}")
    if missing:
        sys.exit(f"FAIL manifest: missing or empty views {', '.join(missing)}")
    if changed:
        sys.exit(f"FAIL manifest: {', '.join(changed)} no longer match their sources")
    Path(args.out).write_text("\n".join(rows) + "\n")
    print(f"PASS manifest: {len(rows) - 1} views in {args.out}")


if __name__ == "__main__":
    main()
