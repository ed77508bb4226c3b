#!/usr/bin/env python3
"""Writes codewords, line errors and expected dwords for the unpack and receive chain benches into tests/cases/rx/."""

import os
import random
import sys
import zlib

IDLE = 0x4A4A4A
ALIGN = 0x7B4A4A
SOF = 0x36B557
EOF = 0xD5D5B5
HOLD = 0x95AAD5
R_RDY = 0x4A5595
ACK = 0x353595
NAK = 0xD5B595
UNKNOWN = 0x123456

DATA_HEADER = 0b10
CONTROL_HEADER = 0b01


def data(value):
    return ("data", value)


def prim(code):
    return ("prim", code)


CRC = ("data", "crc")


def data_packet(values):
    return {"slots": [data(value) for value in values]}


def control_packet(slots):
    assert slots[0][0] == "prim"
    return {"slots": list(slots)}


def idle_packet():
    return control_packet([prim(IDLE)] * 4)


class Line:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.packets = []
        self.codeword_flags = []

    def word(self):
        return self.random.getrandbits(32)

    def close_codeword(self):
        if len(self.packets) % 2:
            self.packets.append(idle_packet())

    def add_codeword(self, packet_a, packet_b, lock=True, uncorrectable=False, errors=()):
        self.close_codeword()
        self.packets.extend([packet_a, packet_b])
        count = len(self.packets) // 2
        while len(self.codeword_flags) < count:
            self.codeword_flags.append({"lock": True, "uncorrectable": False, "errors": ()})
        self.codeword_flags[count - 1] = {"lock": lock, "uncorrectable": uncorrectable, "errors": errors}

    def flags(self, index):
        while len(self.codeword_flags) <= index:
            self.codeword_flags.append({"lock": True, "uncorrectable": False, "errors": ()})
        return self.codeword_flags[index]

    def pack_dwords(self, slots):
        # packer rule: four data make a data packet, a primitive first makes a
        # control packet of the next four, data first with a primitive among the
        # next three makes a control packet led by IDLE
        position = 0
        while position < len(slots):
            chunk = slots[position:position + 4]
            while len(chunk) < 4:
                chunk.append(prim(IDLE))
            if all(kind == "data" for kind, _ in chunk):
                self.packets.append({"slots": chunk})
                position += 4
            elif chunk[0][0] == "prim":
                self.packets.append({"slots": chunk})
                position += 4
            else:
                self.packets.append({"slots": [prim(IDLE)] + chunk[:3]})
                position += 3


def resolve_crc(line):
    """Replaces each CRC token by the frame check sequence of the data before it."""
    frame = None
    for packet in line.packets:
        for index, (kind, value) in enumerate(packet["slots"]):
            if kind == "prim":
                if value == SOF:
                    frame = b""
                elif value == EOF:
                    frame = None
                continue
            if value == "crc":
                value = zlib.crc32(frame if frame is not None else b"")
                packet["slots"][index] = ("data", value)
            if frame is not None:
                frame += value.to_bytes(4, "little")


def packet_bits(packet):
    slots = packet["slots"]
    if all(kind == "data" for kind, _ in slots):
        header = DATA_HEADER
    else:
        header = CONTROL_HEADER
    header = packet.get("header", header)
    payload = 0
    for index, (kind, value) in enumerate(slots):
        word = value if kind == "data" else (value << 8) | 0xBC
        payload |= word << (32 * index)
    if slots[0][0] == "prim":
        control = 0
        for index in range(1, 4):
            if slots[index][0] == "data":
                control |= 1 << (index - 1)
        payload = (payload & ~0xFF) | control
    return header, payload


def build_codewords(line):
    """Returns plain and scrambled 300-bit codewords, cw[0] in bit 0."""
    history = [1] * 58
    plain_words = []
    raw_words = []
    for number in range(len(line.packets) // 2):
        plain = 0
        raw = 0
        for half in range(2):
            header, payload = packet_bits(line.packets[2 * number + half])
            base = 150 * half
            plain |= header << base
            raw |= header << base
            for bit in range(128):
                plain_bit = (payload >> bit) & 1
                line_bit = plain_bit ^ history[-39] ^ history[-58]
                history = history[1:] + [line_bit]
                plain |= plain_bit << (base + 2 + bit)
                raw |= line_bit << (base + 2 + bit)
        plain_words.append(plain)
        raw_words.append(raw)
    return plain_words, raw_words


def parse(packet):
    """Dwords of a packet as the unpack unit must see them."""
    header, payload = packet_bits(packet)
    words = [(payload >> (32 * index)) & 0xFFFFFFFF for index in range(4)]
    result = []
    if header == DATA_HEADER:
        for word in words:
            result.append({"value": word, "data": True, "error": False})
    elif header == CONTROL_HEADER:
        control = words[0] & 0xFF
        result.append({"value": (words[0] & 0xFFFFFF00) | 0xBC, "data": False, "error": False})
        for index in range(1, 4):
            result.append({"value": words[index], "data": bool((control >> (index - 1)) & 1), "error": False})
    else:
        for word in words:
            result.append({"value": word, "data": True, "error": True})
    for dword in result:
        code = dword["value"] >> 8
        primitive = not dword["data"]
        dword["sof"] = primitive and code == SOF
        dword["eof"] = primitive and code == EOF
        dword["fill"] = primitive and code in (IDLE, ALIGN)
    return result


def lookahead_confirms(packet):
    header, payload = packet_bits(packet)
    first = payload & 0xFFFFFFFF
    if header == DATA_HEADER:
        return False
    if header == CONTROL_HEADER:
        if first >> 8 == EOF:
            return True
        if first & 1:
            return False
    return True


STATISTICS = {"cancelled in codeword": 0, "confirmed in codeword": 0,
              "cancelled by look-ahead": 0, "confirmed by look-ahead": 0}


def expected_dwords(line):
    outputs = []
    in_frame = False
    count = 0
    crc = 0
    codewords = len(line.packets) // 2
    for number in range(codewords):
        flags = line.flags(number)
        if not flags["lock"]:
            in_frame = False
            continue
        dwords = parse(line.packets[2 * number]) + parse(line.packets[2 * number + 1])
        for index, dword in enumerate(dwords):
            decision = None
            source = "in codeword"
            for later in dwords[index + 1:]:
                if later["data"]:
                    decision = False
                    break
                if later["sof"] or later["eof"]:
                    decision = True
                    break
            if decision is None:
                source = "by look-ahead"
                following = min(2 * number + 2, len(line.packets) - 2)
                decision = lookahead_confirms(line.packets[following])
            frame_data = dword["data"] and in_frame
            candidate = frame_data and dword["value"] == crc
            tag = (int(dword["data"])
                   | int(in_frame and not dword["sof"]) << 1
                   | int(dword["sof"]) << 2
                   | int(dword["eof"]) << 3
                   | int(dword["fill"]) << 4
                   | int(candidate and decision) << 5
                   | int(dword["error"] or flags["uncorrectable"]) << 6)
            if candidate:
                STATISTICS[("confirmed " if decision else "cancelled ") + source] += 1
            offset = min(count, 255) if frame_data else 255
            outputs.append((int(dword["sof"]), offset, tag, dword["value"]))
            if dword["sof"]:
                in_frame = True
                count = 0
                crc = zlib.crc32(b"")
            elif dword["eof"]:
                in_frame = False
            elif frame_data:
                count += 1
                crc = crc_next(crc, dword["value"])
    return outputs


def crc_next(fcs, value):
    return zlib.crc32(value.to_bytes(4, "little"), fcs)


def frame_slots(line, length, fake_at=()):
    slots = [prim(SOF)]
    for index in range(length):
        slots.append(CRC if index in fake_at else data(line.word()))
    slots.append(CRC)
    slots.append(prim(EOF))
    return slots


def build_line(seed, chain):
    line = Line(seed)
    word = line.word

    # lock rises after the first codeword
    line.add_codeword(idle_packet(), idle_packet(), lock=chain)
    line.add_codeword(idle_packet(), control_packet([prim(ALIGN), prim(IDLE), prim(ALIGN), prim(IDLE)]))

    # frame with its mark confirmed by EOF in the same codeword
    line.add_codeword(control_packet([prim(SOF), data(word()), data(word()), data(word())]),
                      data_packet([word(), word(), word(), word()]))
    line.add_codeword({"slots": [data(word()), data(word()), data(word()), CRC]},
                      control_packet([prim(EOF), prim(IDLE), prim(IDLE), prim(IDLE)]))

    # a data dword equal to the running crc, cancelled by the next dword;
    # the real crc is last in the codeword and EOF opens the next one
    line.add_codeword(control_packet([prim(SOF), data(word()), data(word()), CRC]),
                      {"slots": [data(word()), data(word()), data(word()), CRC]})
    line.add_codeword(control_packet([prim(EOF), prim(IDLE), prim(IDLE), prim(IDLE)]), idle_packet())

    # a false mark last in the codeword, cancelled by a data packet next;
    # then the real crc last, confirmed because slot 1 of the next packet is a primitive
    line.add_codeword(control_packet([prim(SOF), data(word()), data(word()), data(word())]),
                      {"slots": [data(word()), data(word()), data(word()), CRC]})
    line.add_codeword(data_packet([word(), word(), word(), word()]),
                      {"slots": [data(word()), data(word()), data(word()), CRC]})
    line.add_codeword(control_packet([prim(IDLE), prim(IDLE), prim(EOF), prim(IDLE)]), idle_packet())

    # the real crc last, then EOF with data behind it in one packet: EOF decides
    line.add_codeword(control_packet([prim(SOF), data(word()), data(word()), data(word())]),
                      {"slots": [data(word()), data(word()), data(word()), CRC]})
    line.add_codeword(control_packet([prim(EOF), data(word()), data(word()), data(word())]), idle_packet())

    # a false mark last, cancelled by a control packet whose slot 1 is data
    line.add_codeword(control_packet([prim(SOF), data(word()), data(word()), data(word())]),
                      control_packet([prim(IDLE), data(word()), data(word()), CRC]))
    line.add_codeword(control_packet([prim(HOLD), data(word()), data(word()), CRC]),
                      control_packet([prim(EOF), prim(IDLE), prim(IDLE), prim(IDLE)]))

    # crc followed by primitives in its codeword, EOF in the next
    line.add_codeword(control_packet([prim(SOF), data(word()), data(word()), data(word())]),
                      control_packet([prim(IDLE), data(word()), CRC, prim(ALIGN)]))
    line.add_codeword(control_packet([prim(EOF), prim(IDLE), prim(IDLE), prim(IDLE)]), idle_packet())

    # crc followed by a primitive-only packet and EOF later: taken as the crc
    line.add_codeword(control_packet([prim(SOF), data(word()), data(word()), data(word())]),
                      {"slots": [data(word()), data(word()), data(word()), CRC]})
    line.add_codeword(control_packet([prim(R_RDY), prim(ACK), prim(NAK), prim(EOF)]), idle_packet())

    # a mark followed by SOF in its codeword confirms; the new frame runs on
    line.add_codeword(control_packet([prim(SOF), data(word()), data(word()), CRC]),
                      control_packet([prim(SOF), data(word()), data(word()), data(word())]))
    line.add_codeword({"slots": [data(word()), data(word()), data(word()), CRC]},
                      control_packet([prim(EOF), prim(UNKNOWN), prim(HOLD), prim(IDLE)]))

    # the crc last in a codeword that the decoder corrects, primitives or EOF next:
    # the look-ahead must descramble with the corrected tail (line bits 222 and 241)
    line.add_codeword(control_packet([prim(SOF), data(word()), data(word()), data(word())]),
                      {"slots": [data(word()), data(word()), data(word()), CRC]}, errors=(222,))
    line.add_codeword(control_packet([prim(HOLD), prim(HOLD), prim(HOLD), prim(EOF)]), idle_packet())
    line.add_codeword(control_packet([prim(SOF), data(word()), data(word()), data(word())]),
                      {"slots": [data(word()), data(word()), data(word()), CRC]}, errors=(241,))
    line.add_codeword(control_packet([prim(EOF), prim(IDLE), prim(IDLE), prim(IDLE)]), idle_packet())

    # zero right after SOF equals the crc of nothing and is cancelled
    line.add_codeword(control_packet([prim(SOF), data(0), data(word()), CRC]),
                      control_packet([prim(EOF), prim(IDLE), prim(IDLE), prim(IDLE)]))

    # invalid headers inside and outside a frame
    line.add_codeword(control_packet([prim(SOF), data(word()), data(word()), data(word())]),
                      dict(data_packet([word(), word(), word(), word()]), header=0b00))
    bad_control = control_packet([prim(HOLD), data(word()), prim(IDLE), data(word())])
    bad_control["header"] = 0b11
    line.add_codeword({"slots": [data(word()), data(word()), data(word()), CRC]}, bad_control)
    line.add_codeword(control_packet([prim(EOF), prim(IDLE), prim(IDLE), prim(IDLE)]),
                      dict(data_packet([word(), word(), word(), word()]), header=0b11))

    # uncorrectable codeword in a frame
    line.add_codeword(control_packet([prim(SOF), data(word()), data(word()), data(word())]),
                      data_packet([word(), word(), word(), word()]), uncorrectable=not chain)
    line.add_codeword({"slots": [data(word()), data(word()), data(word()), CRC]},
                      control_packet([prim(EOF), prim(IDLE), prim(IDLE), prim(IDLE)]))

    # data outside frames and EOF without a frame
    line.add_codeword(data_packet([word(), word(), word(), word()]),
                      control_packet([prim(EOF), data(word()), prim(IDLE), prim(ALIGN)]))

    # lock lost in mid-frame: the frame is dropped and data after relock is outside
    line.add_codeword(control_packet([prim(SOF), data(word()), data(word()), data(word())]),
                      data_packet([word(), word(), word(), word()]))
    for _ in range(4):
        line.add_codeword(data_packet([word(), word(), word(), word()]),
                          data_packet([word(), word(), word(), word()]), lock=chain)
    line.add_codeword(data_packet([word(), word(), word(), word()]),
                      {"slots": [data(word()), data(word()), data(word()), CRC]})
    line.add_codeword(control_packet([prim(EOF), prim(IDLE), prim(IDLE), prim(IDLE)]), idle_packet())

    # SOF inside a frame starts a new one
    line.close_codeword()
    line.pack_dwords([prim(SOF)] + [data(word()) for _ in range(6)] + frame_slots(line, 9))

    # long frame, offsets held at 255
    line.close_codeword()
    line.pack_dwords(frame_slots(line, 300, fake_at=(100, 255, 256)))

    # random traffic
    for _ in range(60):
        slots = []
        for _ in range(line.random.randrange(0, 4)):
            slots.append(prim(line.random.choice([IDLE, ALIGN, HOLD, R_RDY, ACK, NAK])))
        length = line.random.randrange(0, 40)
        fakes = tuple(index for index in range(length) if line.random.random() < 0.08)
        slots += frame_slots(line, length, fakes)
        line.pack_dwords(slots)
        if line.random.random() < 0.1:
            line.close_codeword()

    line.close_codeword()
    line.add_codeword(idle_packet(), idle_packet())
    line.add_codeword(idle_packet(), idle_packet())
    resolve_crc(line)
    return line


def write_case(folder, chain):
    os.makedirs(folder, exist_ok=True)
    line = build_line(24, chain)
    plain, raw = build_codewords(line)
    for name in STATISTICS:
        STATISTICS[name] = 0
    outputs = expected_dwords(line)
    codewords = len(plain)
    with open(os.path.join(folder, "codewords.hex"), "w") as stream:
        for number in range(codewords):
            flags = line.flags(number)
            if chain:
                stream.write("%075x\n" % raw[number])
                continue
            in_data = (plain[number] & ((1 << 130) - 1)) | (((plain[number] >> 150) & ((1 << 130) - 1)) << 130)
            following = raw[number + 1] if number + 1 < codewords else raw[number]
            head_bits = following & ((1 << 34) - 1)
            head_history = (raw[number] >> 222) & ((1 << 58) - 1)
            word = (in_data
                    | head_bits << 260
                    | head_history << 294
                    | int(flags["uncorrectable"]) << 352
                    | int(flags["lock"]) << 353)
            stream.write("%089x\n" % word)
    if chain:
        with open(os.path.join(folder, "errors.hex"), "w") as stream:
            for number in range(codewords):
                mask = sum(1 << position for position in line.flags(number)["errors"])
                stream.write("%075x\n" % mask)
    with open(os.path.join(folder, "dwords.hex"), "w") as stream:
        for frame_start, offset, tag, value in outputs:
            stream.write("%012x\n" % (frame_start << 47 | offset << 39 | tag << 32 | value))
    with open(os.path.join(folder, "counts.hex"), "w") as stream:
        stream.write("%08x\n%08x\n" % (codewords, len(outputs)))
    marks = sum(1 for output in outputs if output[2] >> 5 & 1)
    print("%s: %d codewords, %d dwords, %d confirmed marks" % (os.path.basename(folder), codewords, len(outputs), marks))
    for name, count in STATISTICS.items():
        print("  candidates %s: %d" % (name, count))


def main():
    root = os.path.dirname(os.path.abspath(__file__))
    folder = os.path.join(root, "..", "..", "cases", "rx")
    if len(sys.argv) > 1:
        folder = sys.argv[1]
    write_case(os.path.join(folder, "unpack"), chain=False)
    write_case(os.path.join(folder, "chain"), chain=True)


if __name__ == "__main__":
    main()
