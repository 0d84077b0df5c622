#!/usr/bin/env python3
"""Hash and cookie reference model"""

import argparse
import random
import sys

MASK64 = (1 << 64) - 1
CRC_POLY = 0x04C11DB7
MESSAGE_BYTES = 39

FLAG_SYN = 0x02
FLAG_RST = 0x04
FLAG_ACK = 0x10


def rotl(value, count):
    return ((value << count) | (value >> (64 - count))) & MASK64


def sip_round(v):
    v0, v1, v2, v3 = v
    v0 = (v0 + v1) & MASK64
    v1 = rotl(v1, 13) ^ v0
    v0 = rotl(v0, 32)
    v2 = (v2 + v3) & MASK64
    v3 = rotl(v3, 16) ^ v2
    v0 = (v0 + v3) & MASK64
    v3 = rotl(v3, 21) ^ v0
    v2 = (v2 + v1) & MASK64
    v1 = rotl(v1, 17) ^ v2
    v2 = rotl(v2, 32)
    return [v0, v1, v2, v3]


def siphash(key0, key1, message, compression_rounds, final_rounds):
    v = [key0 ^ 0x736F6D6570736575,
         key1 ^ 0x646F72616E646F6D,
         key0 ^ 0x6C7967656E657261,
         key1 ^ 0x7465646279746573]
    padded = bytes(message) + bytes(7 - len(message) % 8) + bytes([len(message) & 0xFF])
    for start in range(0, len(padded), 8):
        word = int.from_bytes(padded[start:start + 8], "little")
        v[3] ^= word
        for _ in range(compression_rounds):
            v = sip_round(v)
        v[0] ^= word
    v[2] ^= 0xFF
    for _ in range(final_rounds):
        v = sip_round(v)
    return v[0] ^ v[1] ^ v[2] ^ v[3]


def crc32_tuple(tuple_value):
    register = 0xFFFFFFFF
    for position in range(295, -1, -1):
        bit = (tuple_value >> position) & 1
        feedback = (register >> 31) ^ bit
        register = (register << 1) & 0xFFFFFFFF
        if feedback:
            register ^= CRC_POLY
    return register


def flow_hash(tuple_value):
    crc = crc32_tuple(tuple_value)
    index = crc & 0xFF
    fingerprint = (crc >> 8) & 0xFFFFF
    folded = (fingerprint & 0xFF) ^ ((fingerprint >> 8) & 0xFF)
    folded ^= ((fingerprint >> 16) & 0xF) * 0x11
    return {"index": index,
            "alt_index": index ^ folded,
            "fingerprint": fingerprint,
            "backend_index": crc >> 25}


def tuple_bytes(tuple_value):
    return tuple_value.to_bytes(37, "big")


def cookie_mac(tuple_value, secret, time_full, mss, backend):
    key0 = secret & MASK64
    key1 = (secret >> 64) ^ ((time_full >> 5) & 0x7FF)
    message = tuple_bytes(tuple_value) + bytes([time_full & 0x1F, (mss << 6) | backend])
    assert len(message) == MESSAGE_BYTES
    return siphash(key0, key1, message, 1, 3) & 0x7FFFF


def packet_class(flags):
    if flags & FLAG_RST:
        return "rst"
    if (flags & FLAG_SYN) and not (flags & FLAG_ACK):
        return "syn"
    if (flags & FLAG_ACK) and not (flags & FLAG_SYN):
        return "ack"
    return "other"


def cookie_unit(tuple_value, flags, ack, mss, time, secret, table_backend):
    """Outputs of cookie_unit. Non-ACK classes are built as a SYN."""
    received = (ack - 1) & 0xFFFFFFFF
    received_time = received >> 27
    received_mss = (received >> 25) & 0x3
    received_backend = (received >> 19) & 0x3F
    received_mac = received & 0x7FFFF
    previous = (time - 1) & 0xFFFF
    is_ack = packet_class(flags) == "ack"

    if is_ack:
        time_full = time if received_time == (time & 0x1F) else previous
        mss_field = received_mss
        backend_field = received_backend
    else:
        time_full = time
        mss_field = mss
        backend_field = table_backend

    mac = cookie_mac(tuple_value, secret, time_full, mss_field, backend_field)
    time_ok = received_time in (time & 0x1F, previous & 0x1F)
    cookie = ((time_full & 0x1F) << 27) | (mss_field << 25) | (backend_field << 19) | mac
    return {"cookie": cookie,
            "cookie_ok": int(is_ack and time_ok and mac == received_mac),
            "cookie_backend": received_backend}


def self_test():
    key0 = int.from_bytes(bytes(range(0, 8)), "little")
    key1 = int.from_bytes(bytes(range(8, 16)), "little")
    result = siphash(key0, key1, b"", 2, 4)
    if result != 0x726FDB47DD0E0E31:
        print(f"FAIL SipHash-2-4 empty message gives {result:016x}")
        return False
    print("ok   SipHash-2-4 empty message, key 00..0f")

    # Check the CRC definition against a bytewise table-free form.
    rng = random.Random(7)
    for _ in range(20):
        value = rng.getrandbits(296)
        register = 0xFFFFFFFF
        for byte in tuple_bytes(value):
            register ^= byte << 24
            for _ in range(8):
                carry = register >> 31
                register = (register << 1) & 0xFFFFFFFF
                if carry:
                    register ^= CRC_POLY
        if register != crc32_tuple(value):
            print("FAIL CRC-32 bitwise and bytewise forms differ")
            return False
    print("ok   CRC-32 bitwise and bytewise forms agree")
    return True


def random_tuple(rng):
    return rng.getrandbits(296)


def make_ack(rng, tuple_value, secret, time, cookie_time):
    """ACK whose acknowledgment number carries a cookie issued at cookie_time."""
    mss = rng.getrandbits(2)
    backend = rng.getrandbits(6)
    mac = cookie_mac(tuple_value, secret, cookie_time, mss, backend)
    cookie = ((cookie_time & 0x1F) << 27) | (mss << 25) | (backend << 19) | mac
    return (cookie + 1) & 0xFFFFFFFF


def generate(count, seed):
    rng = random.Random(seed)
    cases = []
    secret = rng.getrandbits(128)
    flag_choices = [FLAG_SYN, FLAG_ACK, FLAG_ACK | 0x01, FLAG_ACK | 0x08,
                    FLAG_SYN | FLAG_ACK, FLAG_RST, FLAG_RST | FLAG_ACK, 0x00, 0x01]

    def add(kind, tuple_value, flags, ack, mss, time, table_backend, gap):
        cases.append((kind, tuple_value, flags, ack, mss, time, secret, table_backend, gap))

    for number in range(count):
        if number % 50 == 0:
            secret = rng.getrandbits(128)
        tuple_value = random_tuple(rng)
        time = rng.getrandbits(16)
        mss = rng.getrandbits(2)
        table_backend = rng.getrandbits(6)
        gap = 0 if rng.random() < 0.8 else rng.randint(1, 5)
        choice = number % 8
        if choice < 3:
            add("random", tuple_value, rng.choice(flag_choices), rng.getrandbits(32),
                mss, time, table_backend, gap)
        elif choice == 3:
            ack = make_ack(rng, tuple_value, secret, time, time)
            add("ack_now", tuple_value, FLAG_ACK, ack, mss, time, table_backend, gap)
        elif choice == 4:
            ack = make_ack(rng, tuple_value, secret, time, (time - 1) & 0xFFFF)
            add("ack_prev", tuple_value, FLAG_ACK | 0x08, ack, mss, time, table_backend, gap)
        elif choice == 5:
            ack = make_ack(rng, tuple_value, secret, time, (time - 2) & 0xFFFF)
            add("ack_old", tuple_value, FLAG_ACK, ack, mss, time, table_backend, gap)
        elif choice == 6:
            ack = make_ack(rng, tuple_value, secret, time, time) ^ (1 << rng.randrange(19))
            add("ack_badmac", tuple_value, FLAG_ACK, ack, mss, time, table_backend, gap)
        else:
            add("syn", tuple_value, FLAG_SYN, rng.getrandbits(32), mss, time, table_backend, gap)

    # Window edges
    for _ in range(8):
        tuple_value = random_tuple(rng)
        upper = rng.getrandbits(11)
        time = upper << 5
        ack = make_ack(rng, tuple_value, secret, time, (time - 1) & 0xFFFF)
        add("wrap_prev", tuple_value, FLAG_ACK, ack, 0, time, 0, 0)
        ack = make_ack(rng, tuple_value, secret, time, time)
        add("wrap_now", tuple_value, FLAG_ACK, ack, 0, time, 0, 0)
        # A cookie from the same low bits one wrap earlier is stale.
        ack = make_ack(rng, tuple_value, secret, time, (time - 32) & 0xFFFF)
        add("replay_32", tuple_value, FLAG_ACK, ack, 0, time, 0, 0)
        ack = make_ack(rng, tuple_value, secret, time, (time - 33) & 0xFFFF)
        add("replay_33", tuple_value, FLAG_ACK, ack, 0, time, 0, 0)
    tuple_value = random_tuple(rng)
    ack = make_ack(rng, tuple_value, secret, 0xFFFF, 0xFFFF)
    add("wrap_16bit", tuple_value, FLAG_ACK, ack, 0, 0x0000, 0, 0)
    add("ack_zero", tuple_value, FLAG_ACK, 0, 0, 0x1234, 0, 0)
    add("ack_one", tuple_value, FLAG_ACK, 1, 0, 0x1234, 0, 3)
    return cases


def write_cases(path, cases, generator_line):
    counts = {}
    with open(path, "w") as handle:
        handle.write(f"# {generator_line}\n")
        handle.write("# tuple flags ack mss time secret table_backend gap"
                     " | index alt_index fingerprint backend_index cookie cookie_ok cookie_backend kind\n")
        for kind, tuple_value, flags, ack, mss, time, secret, table_backend, gap in cases:
            hashes = flow_hash(tuple_value)
            result = cookie_unit(tuple_value, flags, ack, mss, time, secret, table_backend)
            counts[kind] = counts.get(kind, 0) + 1
            counts["accepted"] = counts.get("accepted", 0) + result["cookie_ok"]
            handle.write(f"{tuple_value:074x} {flags:02x} {ack:08x} {mss:x} {time:04x} "
                         f"{secret:032x} {table_backend:02x} {gap:x} "
                         f"{hashes['index']:02x} {hashes['alt_index']:02x} "
                         f"{hashes['fingerprint']:05x} {hashes['backend_index']:02x} "
                         f"{result['cookie']:08x} {result['cookie_ok']:x} "
                         f"{result['cookie_backend']:02x} {kind}\n")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--output")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    if not self_test():
        return 1
    if arguments.self_test:
        return 0
    if not arguments.output:
        parser.error("--output is required")

    cases = generate(arguments.count, arguments.seed)
    generator_line = (f"generated by tests/unit/cookie_reference.py --count {arguments.count}"
                      f" --seed {arguments.seed}")
    counts = write_cases(arguments.output, cases, generator_line)
    print(f"wrote {len(cases)} cases to {arguments.output}")
    print("  " + " ".join(f"{kind}={counts[kind]}" for kind in sorted(counts)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
