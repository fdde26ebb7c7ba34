#!/usr/bin/env python3
"""Compare rebuilt layouts with the digests committed for their releases."""
import argparse
import hashlib
import os
import sys


# The stream writer stamps every library and cell with the time of writing,
# so a layout's digest is taken with those dates cleared.
GDS_DATED_RECORDS = (0x01, 0x05)


def gds_digest(data):
    cleared = bytearray(data)
    offset = 0
    while offset + 4 <= len(cleared):
        length = int.from_bytes(cleared[offset:offset + 2], 'big')
        if length < 4:
            raise ValueError(f'record of {length} bytes at offset {offset}')
        if cleared[offset + 2] in GDS_DATED_RECORDS:
            cleared[offset + 4:offset + length] = bytes(length - 4)
        if cleared[offset + 2] == 0x04:
            break
        offset += length
    return hashlib.sha256(cleared).hexdigest()


def digest(path):
    with open(path, 'rb') as stream:
        data = stream.read()
    if path.endswith('.gds'):
        return gds_digest(data)
    return hashlib.sha256(data).hexdigest()


def read_table(path):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f'{path}:{number}: expected release, view, sha256 and path')
            rows.append(dict(zip(('release', 'view', 'sha256', 'path'), fields)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('table')
    parser.add_argument('--release', action='append', required=True)
    parser.add_argument('--root', default='.')
    parser.add_argument('--write', action='store_true',
                        help='print the table rows of the files under --root instead of comparing')
    parser.add_argument('--views', nargs='*', default=[])
    args = parser.parse_args()

    if args.write:
        for entry in args.views:
            release, view, path = entry.split(':')
            print(f'{release:8} {view:16} {digest(os.path.join(args.root, path))}  {path}')
        return 0

    rows = [row for row in read_table(args.table) if row['release'] in args.release]
    missing = set(args.release) - {row['release'] for row in rows}
    if missing:
        print(f'release digests: no rows for {", ".join(sorted(missing))} in {args.table}')
        return 1

    differences = 0
    for row in rows:
        path = os.path.join(args.root, row['path'])
        if not os.path.isfile(path):
            print(f"MISSING  {row['release']} {row['view']}: {row['path']} was not built")
            differences += 1
            continue
        built = digest(path)
        if built == row['sha256']:
            print(f"same     {row['release']} {row['view']}: {row['path']}")
        else:
            print(f"DIFFERS  {row['release']} {row['view']}: {row['path']} is {built[:16]}, "
                  f"the release's is {row['sha256'][:16]}")
            differences += 1
    print(f"release digests: {len(rows) - differences} of {len(rows)} equal the release's")
    return 1 if differences else 0


if __name__ == '__main__':
    sys.exit(main())
