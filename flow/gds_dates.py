#!/usr/bin/env python3
"""Clear the time stamps of a GDSII file so that a rebuild gives the same bytes."""
import os
import struct
import sys

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATE_BYTES = 24


def clear_dates(path):
    with open(path, 'rb') as stream:
        data = bytearray(stream.read())

    # RECORD WALK
    # Every record must parse, the file must open with HEADER and close with ENDLIB, and
    # every date record must hold exactly the two dates, or the file is left alone.
    position = 0
    records = 0
    cleared = 0
    libraries = 0
    last = None
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f'truncated record header at byte {position}')
        length, record = struct.unpack_from('>HH', data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise ValueError(f'bad record length {length} at byte {position}')
        if records == 0 and record != HEADER:
            raise ValueError('the file does not begin with a HEADER record')
        if record in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ValueError(f'date record of {length} bytes at byte {position}')
            data[position + 4:position + length] = bytes(DATE_BYTES)
            cleared += 1
            libraries += record == BGNLIB
        records += 1
        last = record
        position += length
        # Only the zero padding of a blocked stream may follow ENDLIB.
        if record == ENDLIB:
            if any(data[position:]):
                raise ValueError(f'data after ENDLIB at byte {position}')
            break
    if last != ENDLIB:
        raise ValueError('the file does not end with an ENDLIB record')
    if libraries != 1:
        raise ValueError(f'{libraries} BGNLIB records, 1 expected')

    partial = f'{path}.{os.getpid()}'
    with open(partial, 'wb') as stream:
        stream.write(data)
    os.replace(partial, path)
    return records, cleared


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: gds_dates.py FILE.gds')
    try:
        records, cleared = clear_dates(sys.argv[1])
    except (OSError, ValueError) as error:
        sys.exit(f'Error: {sys.argv[1]}: {error}')
    print(f'{sys.argv[1]}: {records} records, dates cleared in {cleared}')


if __name__ == '__main__':
    main()
