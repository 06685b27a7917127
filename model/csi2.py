"""CSI-2 packet header ECC, payload CRC-16 and 64-bit word packing."""

# syndrome of each header bit D0 to D23 (MIPI CSI-2 specification, section Error Correction Code)
ECC_SYNDROMES = (
    0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19,
    0x1A, 0x1C, 0x23, 0x25, 0x26, 0x29, 0x2A, 0x2C,
    0x31, 0x32, 0x34, 0x38, 0x1F, 0x2F, 0x37, 0x3B,
)

CLEAN, CORRECTED, UNCORRECTABLE = 0, 1, 2


def header_ecc(header):
    parity = 0
    for bit, syndrome in enumerate(ECC_SYNDROMES):
        if header >> bit & 1:
            parity ^= syndrome
    return parity


def check_header(header, ecc):
    """Return (class, corrected D[23:0]) for a received header and ECC byte."""
    # ECC bits 7:6 take no part in the syndrome
    syndrome = header_ecc(header) ^ (ecc & 0x3F)
    if syndrome == 0:
        return CLEAN, header
    if syndrome in ECC_SYNDROMES:
        return CORRECTED, header ^ 1 << ECC_SYNDROMES.index(syndrome)
    if syndrome & (syndrome - 1) == 0:
        return CORRECTED, header
    return UNCORRECTABLE, header


def header_bytes(header):
    return bytes((header & 0xFF, header >> 8 & 0xFF, header >> 16 & 0xFF, header_ecc(header)))


# payload checksum (MIPI CSI-2 specification, section Checksum Generation)
def crc16(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = crc >> 1 ^ (0x8408 if crc & 1 else 0)
    return crc


def long_packet(data_id, payload):
    crc = crc16(payload)
    return header_bytes(data_id | len(payload) << 8) + bytes(payload) + bytes((crc & 0xFF, crc >> 8))


def short_packet(data_id, data):
    return header_bytes(data_id | data << 8)


def pack_words(packet):
    """Split a packet into (csi_data, csi_keep, csi_last) words, byte 0 in bits 7:0."""
    words = []
    for start in range(0, len(packet), 8):
        chunk = packet[start:start + 8]
        last = start + 8 >= len(packet)
        keep = (1 << len(chunk)) - 1 if last else 0xFF
        words.append((int.from_bytes(chunk, "little"), keep, last))
    return words


def unpack_words(words):
    packet = bytearray()
    for data, keep, last in words:
        count = bin(keep).count("1") if last else 8
        packet += data.to_bytes(8, "little")[:count]
    return bytes(packet)
