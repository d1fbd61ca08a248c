#!/usr/bin/env python3
# bitwise reference for the flow key and its hashes, and frame vectors for the ingress testbench
import random
import sys

FIELDS = 10
EXPECT_COMMIT, EXPECT_FCS, EXPECT_LENGTH, EXPECT_RX_ER = 0, 1, 2, 3
MAYBE = 0x100
ACTION_NONE, ACTION_RX_RESET, ACTION_CORE_RESET, ACTION_RX_RESET_BEFORE, ACTION_POWER_STOPPED = 0, 1, 2, 3, 4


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


def crc64(data):
    return crc_reflected(data, 64, 0xC96C5795D7870F42)


# Worked example: an IPv4 UDP frame of 76 bytes with VLAN 0x123, its key record
# and the three CRCs over the key, typed in so that the check needs no other file.
EXAMPLE_FRAME = bytes.fromhex(
    "00 1b 21 3a 4c 5e 02 00 0a 14 1e 28 81 00 a1 23"
    " 08 00 45 00 00 36 1c 46 40 00 40 11 ec fc 0a 01"
    " 02 03 c0 a8 64 c8 30 39 0b b8 00 22 00 00 41 42"
    " 43 44 45 46 47 48 49 4a 4b 4c 4d 4e 4f 50 51 52"
    " 53 54 55 56 57 58 59 5a 97 7a 2a d3")
EXAMPLE_KEY = bytes.fromhex(
    "00 1b 21 3a 4c 5e 02 00 0a 14 1e 28"
    " 01 23 08 00"
    " 11 00"
    " 00 00 00 00 00 00 00 00 00 00 00 00 0a 01 02 03"
    " 00 00 00 00 00 00 00 00 00 00 00 00 c0 a8 64 c8"
    " 30 39 0b b8")
EXAMPLE_CRC32 = 0xFDAF9BA9
EXAMPLE_CRC32C = 0x85C9C444
EXAMPLE_CRC64 = 0xDC45F2CAC9251CAE


def be16(frame, at):
    high = frame[at] if at < len(frame) else 0
    low = frame[at + 1] if at + 1 < len(frame) else 0
    return high << 8 | low


def take(frame, at, count):
    return bytes(frame[at + i] if at + i < len(frame) else 0 for i in range(count))


def flow_key(frame):
    """Key record of a frame given from the destination MAC through the FCS."""
    key = bytearray(54)
    key[0:12] = take(frame, 0, 12)
    at = 12
    kind = be16(frame, at)
    if kind in (0x8100, 0x88A8):
        vid = be16(frame, at + 2) & 0xFFF
        key[12:14] = bytes([vid >> 8, vid & 0xFF])
        at += 4
        kind = be16(frame, at)
        if kind in (0x8100, 0x88A8):
            at += 4
            kind = be16(frame, at)
    key[14:16] = bytes([kind >> 8, kind & 0xFF])
    l3 = at + 2
    if kind == 0x0800:
        ihl = take(frame, l3, 1)[0] & 0xF
        protocol = take(frame, l3 + 9, 1)[0]
        fragment = be16(frame, l3 + 6) & 0x1FFF
        key[16] = protocol
        key[30:34] = take(frame, l3 + 12, 4)
        key[46:50] = take(frame, l3 + 16, 4)
        # an IPv4 header shorter than five words gives no ports
        if protocol in (6, 17, 132) and fragment == 0 and ihl >= 5:
            key[50:54] = take(frame, l3 + 4 * ihl, 4)
    elif kind == 0x86DD:
        protocol = take(frame, l3 + 6, 1)[0]
        key[16] = protocol
        key[18:34] = take(frame, l3 + 8, 16)
        key[34:50] = take(frame, l3 + 24, 16)
        if protocol in (6, 17, 132):
            key[50:54] = take(frame, l3 + 40, 4)
    return bytes(key)


def header_words(frame):
    key = flow_key(frame)
    bucket0 = crc32(key) & 0x3FFFF
    bucket1 = crc32c(key) & 0x3FFFF
    fingerprint = crc64(key) & (2**60 - 1)
    h1 = (fingerprint & (2**28 - 1)) << 36 | bucket1 << 18 | bucket0
    h2 = fingerprint >> 28
    return h1, h2


def check():
    failed = 0
    for name, value, expected in (
            ("crc32 check", crc32(b"123456789"), 0xCBF43926),
            ("crc32c check", crc32c(b"123456789"), 0xE3069283),
            ("crc64 check", crc64(b"123456789"), 0x995DC9BBDF1939FA),
            ("example fcs", crc32(EXAMPLE_FRAME[:-4]), int.from_bytes(EXAMPLE_FRAME[-4:], "little")),
            ("example key", flow_key(EXAMPLE_FRAME), EXAMPLE_KEY),
            ("example crc32", crc32(EXAMPLE_KEY), EXAMPLE_CRC32),
            ("example crc32c", crc32c(EXAMPLE_KEY), EXAMPLE_CRC32C),
            ("example crc64", crc64(EXAMPLE_KEY), EXAMPLE_CRC64)):
        if value != expected:
            print(f"FAIL {name}: {value!r} != {expected!r}")
            failed += 1
    h1, h2 = header_words(EXAMPLE_FRAME)
    print(f"example H1 0x{h1:016X} H2 0x{h2:016X}")
    return failed


def with_fcs(body):
    return body + crc32(body).to_bytes(4, "little")


class Builder:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.serial = 0

    def mac_header(self, tags):
        r = self.random
        self.serial += 1
        dst = bytes([r.randrange(256) & 0xFE] + [r.randrange(256) for _ in range(5)])
        src = bytes([0x02, r.randrange(256), r.randrange(256), r.randrange(256)]) + self.serial.to_bytes(2, "big")
        header = dst + src
        for tpid in tags:
            header += tpid.to_bytes(2, "big") + r.randrange(65536).to_bytes(2, "big")
        return header

    def ipv4(self, protocol, options=0, fragment=0, ihl=None):
        r = self.random
        ihl = 5 + options if ihl is None else ihl
        header = bytes([0x40 | ihl, 0, 0, 0, r.randrange(256), r.randrange(256),
                        (fragment >> 8) | r.choice([0, 0x40]), fragment & 0xFF, 64, protocol, 0, 0])
        header += bytes(r.randrange(256) for _ in range(8))
        header += bytes(r.randrange(256) for _ in range(4 * options))
        return header

    def ipv6(self, protocol):
        r = self.random
        return bytes([0x60, 0, 0, 0, 0, 0, protocol, 64]) + bytes(r.randrange(256) for _ in range(32))

    def frame(self, length=None):
        """A random frame of the given length, FCS included."""
        r = self.random
        tags = r.choice([[], [], [0x8100], [0x88A8], [0x88A8, 0x8100], [0x8100, 0x8100], [0x8100, 0x8100, 0x8100]])
        kind = r.choice(["ipv4", "ipv4", "ipv4_options", "ipv4_fragment", "ipv4_short", "ipv6", "ipv6", "arp", "other"])
        protocol = r.choice([6, 17, 132, 1, 58, 6, 17])
        body = self.mac_header(tags)
        if kind.startswith("ipv4"):
            body += b"\x08\x00"
            options = r.randrange(1, 11) if kind == "ipv4_options" else 0
            fragment = r.randrange(1, 8192) if kind == "ipv4_fragment" else 0
            body += self.ipv4(protocol, options, fragment, r.randrange(5) if kind == "ipv4_short" else None)
        elif kind == "ipv6":
            body += b"\x86\xdd" + self.ipv6(protocol)
        elif kind == "arp":
            body += b"\x08\x06"
        else:
            body += r.randrange(0x0600, 0x10000).to_bytes(2, "big")
        if length is None:
            length = r.choice([64, 64, 65, 71, 72, 127, 128, 129, 256, 511, 1000, 1535, 1536,
                               r.randrange(64, 1537), r.randrange(64, 300)])
        payload = max(0, length - 4 - len(body))
        body = (body + bytes(r.randrange(256) for _ in range(payload)))[:length - 4]
        return with_fcs(body)


class Vectors:
    def __init__(self):
        self.records = []
        self.data = bytearray()
        # the testbench reads no header until this many frames have been sent
        self.hold = 0

    def add(self, frame, expect=EXPECT_COMMIT, error_at=0xFFFF, gap=12, preamble=7,
            action=ACTION_NONE, action_at=0, action_length=0):
        if expect & 0xFF == EXPECT_COMMIT:
            h1, h2 = header_words(frame)
        else:
            h1 = h2 = 0
        self.records.append([len(self.data), len(frame), expect, error_at, gap, preamble, h1, h2,
                             action, action_at | action_length << 16])
        self.data += frame

    def write(self, stem):
        with open(stem + ".bytes", "w") as out:
            out.write("".join(f"{b:02x}\n" for b in self.data))
        with open(stem + ".meta", "w") as out:
            out.write(f"{len(self.records):016x}\n{self.hold:016x}\n")
            for record in self.records:
                out.write("".join(f"{v:016x}\n" for v in record))


def scenario_frames(builder, vectors):
    r = builder.random
    vectors.add(EXAMPLE_FRAME)
    # shortest and longest back to back at the minimum gap
    for _ in range(4):
        vectors.add(builder.frame(64))
        vectors.add(builder.frame(1536))
    for _ in range(6):
        vectors.add(builder.frame(64), gap=12, preamble=7)
    # one idle byte and a bare SFD between frames, with a runt in between
    for _ in range(4):
        vectors.add(builder.frame(64), gap=1, preamble=0)
        vectors.add(builder.frame(64)[:20], EXPECT_LENGTH, gap=1, preamble=0)
        vectors.add(builder.frame(64), gap=1, preamble=0)
    for _ in range(150):
        choice = r.randrange(20)
        gap = r.choice([12, 12, 12, 13, 20, 40, 200])
        preamble = r.choice([7, 7, 7, 6, 5, 1])
        if choice == 0:
            length = r.choice([1, 2, 14, 20, 40, 59, 60, 63])
            vectors.add(builder.frame(64)[:length - 4] + b"\x00\x00\x00\x00" if length > 4 else bytes(length),
                        EXPECT_LENGTH, gap=gap, preamble=preamble)
        elif choice == 1:
            # a runt with a correct FCS is still a length error
            frame = builder.frame(64)
            vectors.add(with_fcs(frame[:r.randrange(20, 60)]), EXPECT_LENGTH, gap=gap, preamble=preamble)
        elif choice == 2:
            frame = builder.frame(1536)
            vectors.add(with_fcs(frame[:-4] + bytes(r.randrange(1, 200))), EXPECT_LENGTH, gap=gap)
        elif choice == 3:
            frame = bytearray(builder.frame())
            frame[r.randrange(len(frame))] ^= 1 << r.randrange(8)
            vectors.add(bytes(frame), EXPECT_FCS, gap=gap, preamble=preamble)
        elif choice == 4:
            frame = builder.frame()
            vectors.add(frame, EXPECT_RX_ER, error_at=r.randrange(len(frame)), gap=gap, preamble=preamble)
        else:
            vectors.add(builder.frame(), gap=gap, preamble=preamble)


def scenario_overflow(builder, vectors):
    # minimum frames run into the ring limit, longest frames into the word space;
    # after a pause long enough to drain, every frame must pass again
    vectors.add(builder.frame(1536))
    for _ in range(90):
        vectors.add(builder.frame(64), MAYBE)
    for _ in range(12):
        vectors.add(builder.frame(1536), MAYBE)
    for _ in range(20):
        vectors.add(builder.frame(builder.random.choice([64, 300, 1536])), MAYBE)
    vectors.hold = len(vectors.records)
    vectors.add(builder.frame(64), gap=8000)
    for _ in range(40):
        vectors.add(builder.frame(builder.random.choice([64, 300, 1536])))


def scenario_drain(builder, vectors):
    # frames held in the FIFO while the testbench damages stored words, then read
    for length in (64, 200, 64, 1536, 100, 64, 700, 64, 64, 90):
        vectors.add(builder.frame(length))
    vectors.hold = len(vectors.records)
    vectors.add(builder.frame(), gap=4000)
    for _ in range(40):
        vectors.add(builder.frame())


def scenario_key(builder, vectors):
    # good frames only, so that the n-th acceptance is frame n
    for _ in range(40):
        vectors.add(builder.frame(), gap=builder.random.choice([12, 40]))


def scenario_sweep(builder, vectors):
    # short frames with gaps around the readout time, so that the parser writes often
    # while the sweep runs
    for _ in range(300):
        vectors.add(builder.frame(builder.random.choice([64, 64, 100, 300])),
                    gap=builder.random.choice([12, 30, 45, 50, 60, 80]))


def scenario_scrub(builder, vectors):
    # a long idle gap for the idle word and register checks, then traffic again
    for _ in range(12):
        vectors.add(builder.frame(), gap=builder.random.choice([12, 40]))
    vectors.add(builder.frame(), gap=40000)
    for _ in range(8):
        vectors.add(builder.frame(), gap=12)


def scenario_reset(builder, vectors):
    r = builder.random
    for n in range(200):
        frame = builder.frame()
        action, at, length, expect = ACTION_NONE, 0, 0, EXPECT_COMMIT
        if n % 25 == 10:
            action, at, length = ACTION_RX_RESET, r.randrange(len(frame) + 20), r.randrange(1, 40)
        elif n % 25 == 15:
            action, length = ACTION_CORE_RESET, r.randrange(1, 30)
        elif n % 25 == 20:
            action, length = ACTION_RX_RESET_BEFORE, r.randrange(1, 40)
        vectors.add(frame, expect, gap=r.choice([12, 12, 30]), action=action, action_at=at, action_length=length)


def scenario_coincide(builder, vectors):
    # a steady stream of good frames, so that many words are written in the time
    # steps of core_clk edges
    for _ in range(120):
        vectors.add(builder.frame(builder.random.choice([64, 65, 100, 129, 300, 777, 1536])),
                    gap=builder.random.choice([12, 12, 20]))


def scenario_rate(builder, vectors):
    for _ in range(4):
        vectors.add(builder.frame(1536))
    vectors.hold = len(vectors.records)
    for _ in range(4):
        vectors.add(builder.frame())


def scenario_power_stopped(builder, vectors):
    # the frames scenario, then a power-up reset with rx_clk stopped before the next frame,
    # leaving a commit count that is not a multiple of the 32 that the gray count holds
    scenario_frames(builder, vectors)
    committed = sum(1 for record in vectors.records if record[2] & 0xFF == EXPECT_COMMIT)
    if committed % 32 == 0:
        vectors.add(builder.frame(64))
    vectors.add(builder.frame(), gap=40, action=ACTION_POWER_STOPPED)
    for _ in range(30):
        vectors.add(builder.frame(), gap=builder.random.choice([12, 12, 40]))


SCENARIOS = {
    "frames": (scenario_frames, 1),
    "overflow": (scenario_overflow, 2),
    "drain": (scenario_drain, 3),
    "reset": (scenario_reset, 4),
    "rate": (scenario_rate, 5),
    "coincide": (scenario_coincide, 6),
    "key": (scenario_key, 7),
    "sweep": (scenario_sweep, 8),
    "scrub": (scenario_scrub, 9),
    "power_stopped": (scenario_power_stopped, 10),
}


def main():
    if "--check" in sys.argv:
        failed = check()
        print("PASS flowhash_reference" if not failed else "FAIL flowhash_reference")
        sys.exit(1 if failed else 0)
    out, name = sys.argv[1], sys.argv[2]
    generate, seed = SCENARIOS[name]
    builder = Builder(seed)
    vectors = Vectors()
    generate(builder, vectors)
    vectors.write(f"{out}/{name}")


if __name__ == "__main__":
    main()
