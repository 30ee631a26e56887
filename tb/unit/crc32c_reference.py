import sys

POLYNOMIAL = 0x82F63B78


def crc32c(data, state=0xFFFFFFFF):
    for byte in data:
        state ^= byte
        for _ in range(8):
            state = (state >> 1) ^ (POLYNOMIAL if state & 1 else 0)
    return state


def unstep(value):
    low = value >> 31
    if low:
        value ^= POLYNOMIAL
    return ((value << 1) & 0xFFFFFFFF) | low


def block_byte(block, index):
    return (index * 37 + (index >> 8) * 11 + block * 101 + 5) & 0xFF


def main():
    # A 23-byte prefix that returns the register to its initial value, so that
    # one 32-byte beat carries the nine bytes of the check string.
    message = b"123456789"
    state = crc32c(bytes(19))
    target = 0xFFFFFFFF
    for _ in range(32):
        target = unstep(target)
    forcing = (state ^ target).to_bytes(4, "little")
    beat = bytes(19) + forcing + message
    assert crc32c(beat) ^ 0xFFFFFFFF == crc32c(message) ^ 0xFFFFFFFF == 0xE3069283
    print(f"+check_beat={int.from_bytes(beat, 'little'):064x}", end=" ")
    for block in range(2):
        data = bytes(block_byte(block, index) for index in range(4096))
        print(f"+block{block}_crc={crc32c(data) ^ 0xFFFFFFFF:08x}", end=" ")
    print()


if __name__ == "__main__":
    sys.exit(main())
