#!/usr/bin/env python3
"""SHA-256 of a revision's databases, netlists, views and GDS, or a comparison with a list.

SPEF files are hashed without their *DATE line, and GDS files with the time stamps of their
BGNLIB and BGNSTR records set to zero, so that two builds of the same layout compare equal.
"""
import argparse
import hashlib
import pathlib
import struct
import sys

GDS_TIME_RECORDS = (0x0102, 0x0502)


def gds_digest(path):
    digest = hashlib.sha256()
    data = path.read_bytes()
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack('>HH', data[offset:offset + 4])
        if length < 4:
            raise ValueError(f'{path}: record of length {length} at byte {offset}')
        body = data[offset + 4:offset + length]
        if record in GDS_TIME_RECORDS:
            body = bytes(len(body))
        digest.update(data[offset:offset + 4])
        digest.update(body)
        offset += length
    if offset != len(data):
        raise ValueError(f'{path}: {len(data) - offset} bytes after the last record')
    return digest.hexdigest()


def spef_digest(path):
    digest = hashlib.sha256()
    with path.open('rb') as spef:
        for line in spef:
            if not line.startswith(b'*DATE'):
                digest.update(line)
    return digest.hexdigest()


def digest(path):
    if path.suffix == '.gds':
        return gds_digest(path)
    if path.suffix == '.spef':
        return spef_digest(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('files', nargs='*', type=pathlib.Path)
    parser.add_argument('--check', type=pathlib.Path, help='list to compare the files of with')
    arguments = parser.parse_args()

    if arguments.check is None:
        for path in arguments.files:
            print(f'{digest(path)}  {path}')
        return 0

    failed = 0
    entries = [line.split(None, 1) for line in arguments.check.read_text().splitlines()
               if line and not line.startswith('#')]
    for expected, name in entries:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f'MISSING  {name}')
            failed += 1
            continue
        if digest(path) != expected:
            print(f'DIFFERS  {name}')
            failed += 1
        else:
            print(f'same     {name}')
    print(f'{len(entries) - failed} of {len(entries)} files equal the list')
    return 1 if failed or not entries else 0


if __name__ == '__main__':
    sys.exit(main())
