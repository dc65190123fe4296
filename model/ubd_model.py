#!/usr/bin/env python3
# Qeshm-UBD reference model

import argparse
import sys

CHANNELS = 48
GRANTS = 32
SLOTS = 256
FLOWS = 4096
WORD_BYTES = 32
HEADER_BYTES = 8
MAX_CODEWORD_BYTES = 1800
ID_VALUE = 0x55420001

OPCODE_MAP = 0x01
OPCODE_WRITE = 0x02
OPCODE_READ = 0x03

FLAG_DECODE = 1 << 12
FLAG_HEADER = 1 << 13
FLAG_SEQUENCE = 1 << 14
FLAG_TRUNCATED = 1 << 15

SLOT_FIELD_MASK = 0xFF << 54


def crc16_x25(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x8408 if crc & 1 else crc >> 1
    return crc ^ 0xFFFF


def seeded_bytes(seed, length):
    # xorshift32, so that a testbench can regenerate the same payload
    state = (seed * 2654435761 + 1) & 0xFFFFFFFF or 1
    result = bytearray()
    for _ in range(length):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        result.append(state & 0xFF)
    return bytes(result)


def segment_header(sequence, tail=b"\x00\x00\x00\x00", good=True):
    head = bytes([(sequence >> 8) & 0x1F, sequence & 0xFF]) + bytes(tail[:4])
    hcs = crc16_x25(head)
    if not good:
        hcs ^= 0x0001
    return head + bytes([hcs & 0xFF, hcs >> 8])


class Entry:
    def __init__(self, first=0, count=0, length=0, flow=0):
        self.first = first
        self.count = count
        self.length = length
        self.flow = flow
        self.valid = count != 0 and length >= 9
        self.used = False
        self.burst = None

    def value(self):
        return (self.first
                | self.count << 12
                | self.length << 24
                | self.flow << 40
                | int(self.valid) << 52
                | int(self.used) << 53)


class Burst:
    def __init__(self, number, key, entry):
        self.number = number
        self.key = key
        self.flow = entry.flow
        self.length = entry.length
        self.received = 0
        self.next_index = 1
        self.pending = bytearray()
        self.flags = 0
        self.words = []
        self.first_word = None
        self.closed = False
        self.dropped = False
        self.label = None


class Model:
    def __init__(self):
        self.entries = {}
        self.loaded = [False] * (2 * CHANNELS)
        self.misfits = [0] * CHANNELS
        self.misfit_other = 0
        self.status = 0
        self.sequence = [0] * FLOWS
        self.open = {}
        self.bursts = []
        self.word_count = 0
        self.verdicts = []
        self.responses = []
        self.packet = None
        self.discarding = False

    # Grant entries

    def entry(self, channel, list_bit, grant):
        key = (channel, list_bit, grant)
        if key not in self.entries:
            self.entries[key] = Entry()
        return self.entries[key]

    def free_slots(self):
        return SLOTS - len(self.open)

    # Egress words

    def emit(self, burst, data, last):
        tkeep = (1 << len(data)) - 1
        tuser = burst.flow
        if last:
            tuser |= burst.flags
        burst.words.append((bytes(data), tkeep, int(last), tuser))
        if burst.first_word is None:
            burst.first_word = self.word_count
        self.word_count += 1

    def append_payload(self, burst, payload, ends):
        burst.pending += payload
        while len(burst.pending) > WORD_BYTES or (len(burst.pending) == WORD_BYTES and not ends):
            self.emit(burst, burst.pending[:WORD_BYTES], False)
            del burst.pending[:WORD_BYTES]
        if ends:
            self.emit(burst, burst.pending, True)
            burst.pending = bytearray()

    def close(self, key, truncated):
        burst = self.open.pop(key)
        if truncated:
            burst.flags |= FLAG_TRUNCATED
            self.emit(burst, burst.pending, True)
            burst.pending = bytearray()
        burst.closed = True

    # Header check

    def check_header(self, burst, header):
        sequence = ((header[0] << 8) | header[1]) & 0x1FFF
        hcs = header[6] | header[7] << 8
        if crc16_x25(header[:6]) != hcs:
            burst.flags |= FLAG_HEADER
            return
        entry = self.sequence[burst.flow]
        if entry & 0x8000 and entry & 0x1FFF != sequence:
            burst.flags |= FLAG_SEQUENCE
        self.sequence[burst.flow] = 0x8000 | (sequence + 1) % 8192

    # Ingress codewords

    def count_misfit(self, channel):
        if channel < CHANNELS:
            self.misfits[channel] = min(self.misfits[channel] + 1, 0xFFFF)
        else:
            self.misfit_other = min(self.misfit_other + 1, 0xFFFF)

    def fit(self, channel, list_bit, grant, index, minislot, length):
        if channel >= CHANNELS:
            return "channel"
        if not 1 <= length <= MAX_CODEWORD_BYTES:
            return "byte count"
        if not self.loaded[2 * channel + list_bit]:
            return "list not loaded"
        entry = self.entry(channel, list_bit, grant)
        if not entry.valid:
            return "grant not valid"
        if not entry.first <= minislot < entry.first + entry.count:
            return "minislot"
        key = (channel, list_bit, grant)
        burst = self.open.get(key)
        received = burst.received if index > 0 and burst else 0
        if received + length > entry.length:
            return "bytes beyond grant"
        if index == 0:
            if entry.used:
                return "grant used"
            if length < HEADER_BYTES:
                return "codeword 0 shorter than header"
            if not self.free_slots():
                return "no free slot"
            return None
        if not entry.used or burst is None:
            return "no open burst"
        if index != burst.next_index:
            return "codeword index"
        return None

    def codeword(self, channel, list_bit, grant, index, minislot, length, status, data):
        key = (channel, list_bit, grant)
        reason = self.fit(channel, list_bit, grant, index, minislot, length)
        if reason is not None:
            self.count_misfit(channel)
            closes = key in self.open
            if closes:
                self.close(key, truncated=True)
            self.verdicts.append((key, index, "misfit", reason, closes))
            return

        entry = self.entry(channel, list_bit, grant)
        if index == 0:
            burst = Burst(len(self.bursts), key, entry)
            self.bursts.append(burst)
            self.open[key] = burst
            entry.used = True
            entry.burst = burst
            self.check_header(burst, data[:HEADER_BYTES])
            payload = data[HEADER_BYTES:length]
        else:
            burst = self.open[key]
            burst.next_index = index + 1
            payload = data[:length]
        if status >= 2:
            burst.flags |= FLAG_DECODE
        burst.received += length
        ends = burst.received == burst.length
        self.append_payload(burst, payload, ends)
        if ends:
            del self.open[key]
            burst.closed = True
        self.verdicts.append((key, index, "accepted", burst, ends))

    # Configuration packets

    def config_beat(self, value, last):
        if self.discarding:
            self.discarding = not last
            return
        if self.packet is None:
            opcode = value >> 56
            if opcode == OPCODE_MAP:
                channel = (value >> 48) & 0x3F
                list_bit = (value >> 47) & 1
                self.packet = {"opcode": opcode, "channel": channel, "list": list_bit, "beats": 1}
                if channel < CHANNELS:
                    self.loaded[2 * channel + list_bit] = False
                if last:
                    self.malformed(last)
                return
            if opcode in (OPCODE_WRITE, OPCODE_READ):
                if not last:
                    self.malformed(last)
                elif opcode == OPCODE_WRITE:
                    self.write_register((value >> 32) & 0xFFFF, value & 0xFFFFFFFF)
                else:
                    self.read_registers((value >> 48) & 0xFF, (value >> 32) & 0xFFFF, (value & 0x1F) + 1)
                return
            self.malformed(last)
            return

        packet = self.packet
        number = packet["beats"]
        packet["beats"] += 1
        if number <= GRANTS and packet["channel"] < CHANNELS:
            self.map_entry(packet["channel"], packet["list"], number - 1, value)
        if number < GRANTS and last:
            self.malformed(last)
        elif number == GRANTS:
            if last:
                if packet["channel"] < CHANNELS:
                    self.loaded[2 * packet["channel"] + packet["list"]] = True
                self.packet = None
            else:
                self.malformed(last)

    def malformed(self, last):
        self.status |= 1
        self.packet = None
        self.discarding = not last

    def map_entry(self, channel, list_bit, grant, value):
        key = (channel, list_bit, grant)
        if key in self.open:
            self.close(key, truncated=True)
        self.entries[key] = Entry(value & 0xFFF, (value >> 12) & 0xFFF,
                                  (value >> 24) & 0xFFFF, (value >> 40) & 0xFFF)

    # Registers

    def register(self, address):
        if address == 0x0000:
            return ID_VALUE, None
        if address == 0x0001:
            return self.status, None
        if address == 0x0002:
            return self.free_slots(), None
        if address == 0x0003:
            return self.misfit_other, None
        if 0x0004 <= address <= 0x0006:
            value = 0
            for bit in range(32):
                flag = 32 * (address - 0x0004) + bit
                if flag < 2 * CHANNELS and self.loaded[flag]:
                    value |= 1 << bit
            return value, None
        if 0x0100 <= address < 0x0100 + CHANNELS:
            return self.misfits[address - 0x0100], None
        if 0x1000 <= address < 0x1000 + FLOWS:
            return self.sequence[address - 0x1000], None
        if 0x4000 <= address <= 0x57FF:
            offset = address - 0x4000
            key = (offset // 128, (offset // 64) % 2, (offset % 64) // 2)
            entry = self.entries.get(key, Entry())
            if offset % 2 == 0:
                return entry.value() & 0xFFFFFFFF, None
            return entry.value() >> 32, entry
        return 0, None

    def write_register(self, address, data):
        if address == 0x0001:
            self.status &= ~(data & 1)
        elif address == 0x0003:
            self.misfit_other = 0
        elif 0x0100 <= address < 0x0100 + CHANNELS:
            self.misfits[address - 0x0100] = 0
        elif 0x1000 <= address < 0x1000 + FLOWS:
            self.sequence[address - 0x1000] = data & 0x9FFF

    def read_registers(self, tag, first, count):
        beats = []
        for number in range(count):
            address = (first + number) & 0xFFFF
            value, entry = self.register(address)
            beats.append((address, value, entry, entry.burst if entry and entry.used else None))
        self.responses.append((tag, first, count, beats))

    # Resets

    def reset(self, core, sched):
        if sched and self.packet is not None:
            self.packet = None
        if core:
            for burst in self.open.values():
                burst.dropped = True
            self.open = {}
            self.loaded = [False] * (2 * CHANNELS)
            self.misfits = [0] * CHANNELS
            self.misfit_other = 0
            self.status = 0
            self.sequence = [0] * FLOWS
            if not sched and self.packet is not None:
                self.discarding = True
            self.packet = None
        if sched:
            self.discarding = False


# Stimulus

def parse_number(text):
    return int(text, 0)


def parse_fields(words):
    fields = {}
    for word in words:
        name, _, value = word.partition("=")
        fields[name] = value
    return fields


def codeword_data(fields, length):
    source = fields.get("data", "seed:0")
    kind, _, argument = source.partition(":")
    if kind == "seed":
        data = bytearray(seeded_bytes(parse_number(argument), length))
    elif kind == "ramp":
        start = parse_number(argument)
        data = bytearray((start + number) & 0xFF for number in range(length))
    elif kind == "hex":
        data = bytearray(bytes.fromhex(argument))
        if len(data) != length:
            raise ValueError("hex data holds %d bytes, the tag says %d" % (len(data), length))
    else:
        raise ValueError("unknown data source " + source)
    if "seq" in fields and length >= HEADER_BYTES:
        data[:HEADER_BYTES] = segment_header(parse_number(fields["seq"]), data[2:6],
                                             fields.get("hcs", "good") != "bad")
    return bytes(data)


def map_beats(channel, list_bit, entries, count):
    beats = [(OPCODE_MAP << 56 | channel << 48 | list_bit << 47, count == 0)]
    for grant in range(count):
        first, number, length, flow = entries.get(grant, (0, 0, 0, 0))
        value = first | number << 12 | length << 24 | flow << 40
        beats.append((value, grant == count - 1))
    return beats


def run(lines, model=None):
    model = model or Model()
    map_load = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        command = words[0]
        try:
            if map_load is not None:
                if command == "entry":
                    fields = parse_fields(words[2:])
                    value = (parse_number(fields.get("first", "0")), parse_number(fields.get("count", "0")),
                             parse_number(fields.get("bytes", "0")), parse_number(fields.get("flow", "0")))
                    grants = range(GRANTS) if words[1] == "all" else [parse_number(words[1])]
                    for grant in grants:
                        map_load["entries"][grant] = value
                    continue
                if command == "end":
                    for beat in map_beats(map_load["channel"], map_load["list"], map_load["entries"],
                                          map_load["beats"]):
                        model.config_beat(*beat)
                    map_load = None
                    continue
                raise ValueError("expected entry or end inside a MAP load")
            if command == "map":
                fields = parse_fields(words[3:])
                map_load = {"channel": parse_number(words[1]), "list": parse_number(words[2]),
                            "entries": {}, "beats": parse_number(fields.get("beats", "32"))}
            elif command == "write":
                address, data = parse_number(words[1]), parse_number(words[2])
                model.config_beat(OPCODE_WRITE << 56 | address << 32 | data, True)
            elif command == "read":
                fields = parse_fields(words[3:] if len(words) > 2 and "=" not in words[2] else words[2:])
                count = parse_number(words[2]) if len(words) > 2 and "=" not in words[2] else 1
                tag = parse_number(fields.get("tag", "0"))
                address = parse_number(words[1])
                model.config_beat(OPCODE_READ << 56 | tag << 48 | address << 32 | (count - 1), True)
            elif command == "beat":
                model.config_beat(parse_number(words[1]), len(words) > 2 and words[2] == "last")
            elif command == "cw":
                fields = parse_fields(words[1:])
                length = parse_number(fields["bytes"])
                model.codeword(parse_number(fields.get("ch", "0")), parse_number(fields.get("list", "0")),
                               parse_number(fields.get("grant", "0")), parse_number(fields.get("index", "0")),
                               parse_number(fields.get("minislot", "0")), length,
                               parse_number(fields.get("status", "0")), codeword_data(fields, length))
            elif command == "reset":
                domain = words[1]
                model.reset(domain in ("core", "both"), domain in ("sched", "both"))
            else:
                raise ValueError("unknown command " + command)
        except (ValueError, KeyError, IndexError) as fault:
            raise SystemExit("line %d: %s: %s" % (number, raw.strip(), fault))
    if map_load is not None:
        raise SystemExit("MAP load without end")
    return model


# Report

def label_bursts(model):
    shown = [burst for burst in model.bursts if burst.words]
    shown.sort(key=lambda burst: burst.first_word)
    for number, burst in enumerate(shown):
        burst.label = "B%d" % number
    return shown


def report(model, name="stimulus"):
    lines = ["# expected output of %s, generated by model/ubd_model.py" % name]
    shown = label_bursts(model)

    for key, index, verdict, detail, extra in model.verdicts:
        text = "codeword ch=%d list=%d grant=%d index=%d %s" % (key + (index, verdict))
        if verdict == "misfit":
            text += " (%s)" % detail
            if extra:
                text += " closes its burst"
        else:
            text += " burst=%s" % (detail.label or "none")
            if extra:
                text += " ends"
        lines.append(text)

    for burst in shown:
        flags = [name for bit, name in ((FLAG_DECODE, "decode"), (FLAG_HEADER, "header"),
                                        (FLAG_SEQUENCE, "sequence"), (FLAG_TRUNCATED, "truncated"))
                 if burst.flags & bit]
        payload = sum(len(word[0]) for word in burst.words)
        text = "burst %s tid=%s flow=0x%03x flags=%s bytes=%d words=%d" % (
            burst.label, burst.label, burst.flow, ",".join(flags) or "none", payload, len(burst.words))
        if burst.dropped:
            text += " dropped"
        lines.append(text)
        for number, (data, tkeep, last, tuser) in enumerate(burst.words):
            tdata = int.from_bytes(data, "little")
            lines.append("  word %d tkeep=0x%08x tlast=%d tuser=0x%04x tdata=0x%064x" % (
                number, tkeep, last, tuser, tdata))

    for tag, first, count, beats in model.responses:
        lines.append("response tag=0x%02x first=0x%04x count=%d" % (tag, first, count))
        for address, value, entry, burst in beats:
            text = "  0x%04x 0x%08x" % (address, value & ~(SLOT_FIELD_MASK >> 32) if entry else value)
            if entry is not None:
                text += " mask=0x%08x slot=%s" % (0xFFFFFFFF & ~(SLOT_FIELD_MASK >> 32),
                                                   burst.label if burst and burst.label else "any")
            lines.append(text)

    lines.append("state")
    lines.append("  FREE_SLOTS %d" % model.free_slots())
    lines.append("  STATUS 0x%08x" % model.status)
    for address in (0x0004, 0x0005, 0x0006):
        lines.append("  LOADED 0x%04x 0x%08x" % (address, model.register(address)[0]))
    if model.misfit_other:
        lines.append("  MISFIT_OTHER %d" % model.misfit_other)
    for channel, count in enumerate(model.misfits):
        if count:
            lines.append("  MISFIT[%d] %d" % (channel, count))
    for flow, value in enumerate(model.sequence):
        if value:
            lines.append("  SEQ[%d] 0x%04x" % (flow, value))
    for key in sorted(model.entries):
        entry = model.entries[key]
        if entry.value():
            lines.append("  GRANT ch=%d list=%d grant=%d 0x%016x%s" % (
                key + (entry.value(), " used" if entry.used else "")))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Print the expected output of a Qeshm-UBD stimulus file.")
    parser.add_argument("stimulus")
    parser.add_argument("--check", help="expected output file to compare with")
    arguments = parser.parse_args()

    with open(arguments.stimulus) as stream:
        model = run(stream.readlines())
    name = arguments.stimulus.rsplit("/", 1)[-1]
    text = report(model, name)
    if arguments.check:
        with open(arguments.check) as stream:
            if stream.read() != text:
                print("%s: output differs from %s" % (name, arguments.check))
                return 1
        print("%s: matches %s" % (name, arguments.check))
        return 0
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
