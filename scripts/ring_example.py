#!/usr/bin/env python3
import argparse

NODES = 5
WRITE, READ, FETCH = 0, 1, 2
DONE, BUSY, NO_DATA, BAD_ADDRESS = 1, 2, 4, 8

# u_beam1's pulse store A with bit 3 of word 0x123 stuck at 1 and bit 42 stuck at 0
FAIL_MAP = [0x0001_2106, 0x8021_0123, 0, 0, 0]
STATUS_RUNNING = 0x0000_0400
STATUS_DONE = 0x0000_009F


def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def frame(op, hop, address, data=0, broadcast=0):
    body = [op << 6 | broadcast << 5, hop & 7, address >> 8, address & 0xFF]
    body += [(data >> shift) & 0xFF for shift in (24, 16, 8, 0)]
    return body + [crc8(body)]


def answer(sent, status, data=None, nodes=NODES):
    # the executing node ORs its status in and a fetch carries the held data; every node counts the hop down
    body = list(sent[:8])
    body[0] |= status
    body[1] = (body[1] & 0xF8) | ((body[1] - nodes) & 7)
    if data is not None:
        body[4:8] = [(data >> shift) & 0xFF for shift in (24, 16, 8, 0)]
    return body + [crc8(body)]


def hexes(data):
    return " ".join(f"{byte:02X}" for byte in data)


def main():
    parser = argparse.ArgumentParser(description="frames of the BIST example of the interface specification")
    parser.add_argument("--nodes", type=int, default=NODES, help="nodes on the ring")
    parser.add_argument("--node", type=int, default=2, help="hop count of the node whose fail map is read")
    args = parser.parse_args()

    steps = [("start BIST on all 20 macros", frame(WRITE, 0, 0x0010, 1), DONE, None)]
    for label, value in (("while BIST runs", STATUS_RUNNING), ("after BIST", STATUS_DONE)):
        steps.append((f"read request, top BIST status ({label})", frame(READ, 0, 0x0011), DONE, None))
        steps.append((f"fetch, ``0x{value:08X}``", frame(FETCH, 0, 0x0011), DONE, value))
    names = ["summary", "entry 0", "entry 1", "entry 2", "entry 3"]
    for word, value in enumerate(FAIL_MAP):
        address = 0x0040 + word
        steps.append((f"read request, ``0x{address:04X}`` ({names[word]})", frame(READ, args.node, address), DONE, None))
        steps.append((f"fetch, ``0x{value:08X}``", frame(FETCH, args.node, address), DONE, value))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - frame")
    print("     - sent on ``ring_in_data``")
    print("     - returned on ``ring_out_data``")
    for label, sent, status, data in steps:
        print(f"   * - {label}")
        print(f"     - ``{hexes(sent)}``")
        print(f"     - ``{hexes(answer(sent, status, data, args.nodes))}``")


if __name__ == "__main__":
    main()
