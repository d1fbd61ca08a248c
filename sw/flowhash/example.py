#!/usr/bin/env python3
# Bitwise reference for tests/cases/flowhash_example.txt, written apart from the
# table-driven C++ so that the two can disagree. With --write it fills in the
# computed lines of the example, otherwise it checks them.
import sys


def crc_reflected(data, width, polynomial):
    mask = (1 << width) - 1
    value = mask
    for byte in data:
        value ^= byte
        for _ in range(8):
            value = (value >> 1) ^ polynomial if value & 1 else value >> 1
    return value ^ mask


def crc32(data):
    return crc_reflected(data, 32, 0xEDB88320)


def crc32c(data):
    return crc_reflected(data, 32, 0x82F63B78)


def crc64_xz(data):
    return crc_reflected(data, 64, 0xC96C5795D7870F42)


def secded72(data):
    positions = [p for p in range(3, 128) if p & (p - 1)][:64]
    hamming = 0
    for i in range(64):
        if data >> i & 1:
            hamming ^= positions[i]
    parity = (bin(data).count("1") + bin(hamming).count("1")) & 1
    return (parity << 71) | (hamming << 64) | data


def parse(path):
    fields = {}
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        name, value = line.split(":", 1)
        fields.setdefault(name.strip(), []).append(value.strip())
    return fields


def hex_bytes(lines):
    return bytes(int(x, 16) for line in lines for x in line.split())


def main():
    path = sys.argv[-1]
    write = "--write" in sys.argv
    fields = parse(path)
    frame = hex_bytes(fields["frame"])
    key = hex_bytes(fields["key"])
    action = int(fields["action"][0], 0)
    if len(key) != 54:
        sys.exit(f"key has {len(key)} bytes")

    body, fcs = frame[:-4], frame[-4:]
    code = secded72((action << 60) | (crc64_xz(key) & (2**60 - 1)))
    computed = {
        "fcs": "0x%08X" % crc32(body),
        "crc32": "0x%08X" % crc32(key),
        "crc32c": "0x%08X" % crc32c(key),
        "crc64": "0x%016X" % crc64_xz(key),
        "bucket0": "0x%05X" % (crc32(key) & 0x3FFFF),
        "bucket1": "0x%05X" % (crc32c(key) & 0x3FFFF),
        "fingerprint": "0x%015X" % (crc64_xz(key) & (2**60 - 1)),
        "codeword": "0x%018X" % code,
        "sram_word0": "0x%09X" % (code & (2**36 - 1)),
        "sram_word1": "0x%09X" % (code >> 36),
    }
    if int.from_bytes(fcs, "little") != crc32(body):
        sys.exit("frame FCS does not match its bytes")

    if write:
        lines = open(path).read().splitlines()
        kept = [line for line in lines if line.split(":")[0].strip() not in computed]
        kept += [f"{name}: {value}" for name, value in computed.items()]
        open(path, "w").write("\n".join(kept) + "\n")
        return

    failed = 0
    for name, value in computed.items():
        given = fields.get(name, ["missing"])[0]
        if given.upper() != value.upper():
            print(f"{name}: file {given}, computed {value}")
            failed += 1
    print(f"{len(computed) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
