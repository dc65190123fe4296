#!/usr/bin/env python3
# Reference model self-tests

import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ubd_model  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

ALL_ONES = 0xFFFFFFFF
FLOW = 0x011
TRUNCATED = 0x8000
SEQUENCE = 0x4000
HEADER = 0x2000
DECODE = 0x1000


def load(length, channel=0, list_bit=0, grant=0, flow=FLOW):
    return ["map %d %d" % (channel, list_bit),
            "  entry %d first=0 count=8 bytes=%d flow=%d" % (grant, length, flow),
            "end"]


def codeword(index, length, data, channel=0, grant=0, extra=""):
    return "cw ch=%d list=0 grant=%d index=%d minislot=%d bytes=%d data=%s %s" % (
        channel, grant, index, index, length, data, extra)


def ramp(start, length):
    return bytes((start + number) & 0xFF for number in range(length))


def words(model, number=0):
    shown = ubd_model.label_bursts(model)
    return [(data, tkeep, last, tuser) for data, tkeep, last, tuser in shown[number].words]


def verdicts(model):
    return [(index, verdict) for _, index, verdict, _, _ in model.verdicts]


# Hand-worked cases

def test_crc_check_value():
    assert ubd_model.crc16_x25(b"123456789") == 0x906E


def test_header_bytes_carry_hcs_low_byte_first():
    header = ubd_model.segment_header(5, b"\x12\x34\x56\x78")
    hcs = ubd_model.crc16_x25(bytes([0x00, 0x05, 0x12, 0x34, 0x56, 0x78]))
    assert header == bytes([0x00, 0x05, 0x12, 0x34, 0x56, 0x78, hcs & 0xFF, hcs >> 8])


def test_one_codeword_burst():
    model = ubd_model.run(load(40) + [codeword(0, 40, "ramp:0", extra="seq=5")])
    assert verdicts(model) == [(0, "accepted")]
    assert words(model) == [(ramp(8, 32), ALL_ONES, 1, FLOW)]
    assert model.free_slots() == 256
    assert model.register(0x1000 + FLOW)[0] == 0x8006


def test_three_codewords_with_odd_lengths():
    model = ubd_model.run(load(45 + 33 + 19) + [
        codeword(0, 45, "ramp:0", extra="seq=1"),
        codeword(1, 33, "ramp:100"),
        codeword(2, 19, "ramp:200", extra="status=2")])
    payload = ramp(8, 37) + ramp(100, 33) + ramp(200, 19)
    assert len(payload) == 89
    assert words(model) == [
        (payload[0:32], ALL_ONES, 0, FLOW),
        (payload[32:64], ALL_ONES, 0, FLOW),
        (payload[64:89], 0x01FFFFFF, 1, FLOW | DECODE)]


def test_truncation_with_leftover():
    model = ubd_model.run(load(100) + [
        codeword(0, 45, "ramp:0", extra="seq=1"),
        codeword(2, 20, "ramp:50")])
    assert verdicts(model) == [(0, "accepted"), (2, "misfit")]
    assert words(model) == [
        (ramp(8, 32), ALL_ONES, 0, FLOW),
        (ramp(40, 5), 0x1F, 1, FLOW | TRUNCATED)]
    assert model.register(0x0100)[0] == 1
    assert model.free_slots() == 256


def test_truncation_without_leftover_sends_empty_last_word():
    model = ubd_model.run(load(100) + [
        codeword(0, 40, "ramp:0", extra="seq=1"),
        codeword(2, 20, "ramp:50")])
    assert words(model) == [
        (ramp(8, 32), ALL_ONES, 0, FLOW),
        (b"", 0, 1, FLOW | TRUNCATED)]


def test_misfit_by_minislot_closes_open_burst():
    model = ubd_model.run(load(100) + [
        codeword(0, 45, "ramp:0", extra="seq=1"),
        "cw ch=0 list=0 grant=0 index=1 minislot=9 bytes=20 data=ramp:50",
        codeword(1, 20, "ramp:50")])
    assert verdicts(model) == [(0, "accepted"), (1, "misfit"), (1, "misfit")]
    assert words(model)[-1] == (ramp(40, 5), 0x1F, 1, FLOW | TRUNCATED)
    assert model.register(0x0100)[0] == 2


def test_duplicate_codeword_zero():
    model = ubd_model.run(load(100) + [
        codeword(0, 45, "ramp:0", extra="seq=1"),
        codeword(0, 45, "ramp:0", extra="seq=2"),
        codeword(0, 45, "ramp:0", extra="seq=3")])
    assert verdicts(model) == [(0, "accepted"), (0, "misfit"), (0, "misfit")]
    assert [reason for _, _, _, reason, _ in model.verdicts[1:]] == ["grant used", "grant used"]
    assert [closes for _, _, _, _, closes in model.verdicts[1:]] == [True, False]
    assert words(model)[-1] == (ramp(40, 5), 0x1F, 1, FLOW | TRUNCATED)
    assert len(ubd_model.label_bursts(model)) == 1
    assert model.free_slots() == 256


def test_slot_exhaustion_never_waits():
    lines = []
    for channel in range(4):
        for list_bit in range(2):
            lines += ["map %d %d" % (channel, list_bit), "  entry all first=0 count=8 bytes=100 flow=1", "end"]
    for channel in range(4):
        for list_bit in range(2):
            for grant in range(32):
                lines.append("cw ch=%d list=%d grant=%d index=0 minislot=0 bytes=40 seq=0"
                             % (channel, list_bit, grant))
    lines += load(100, channel=4) + [
        codeword(0, 40, "seed:1", channel=4, extra="seq=0"),
        "cw ch=0 list=0 grant=0 index=1 minislot=1 bytes=60",
        codeword(0, 40, "seed:1", channel=4, extra="seq=0")]
    model = ubd_model.run(lines)
    assert verdicts(model)[255:] == [(0, "accepted"), (0, "misfit"), (1, "accepted"), (0, "accepted")]
    assert model.verdicts[256][3] == "no free slot"
    assert model.register(0x0104)[0] == 1
    assert model.free_slots() == 0


def test_sequence_flags_across_two_bursts_of_one_flow():
    lines = ["map 0 0",
             "  entry 0 first=0 count=8 bytes=40 flow=7",
             "  entry 1 first=0 count=8 bytes=40 flow=7",
             "  entry 2 first=0 count=8 bytes=40 flow=7",
             "  entry 3 first=0 count=8 bytes=40 flow=7",
             "end",
             codeword(0, 40, "ramp:0", grant=0, extra="seq=10"),
             codeword(0, 40, "ramp:0", grant=1, extra="seq=12"),
             codeword(0, 40, "ramp:0", grant=2, extra="seq=13 hcs=bad"),
             codeword(0, 40, "ramp:0", grant=3, extra="seq=13")]
    model = ubd_model.run(lines)
    assert [words(model, number)[-1][3] for number in range(4)] == [7, 7 | SEQUENCE, 7 | HEADER, 7]
    assert model.register(0x1007)[0] == 0x8000 | 14


def test_map_load_closes_open_burst():
    model = ubd_model.run(load(100) + [codeword(0, 45, "ramp:0", extra="seq=1")] + load(100) + [
        codeword(1, 20, "ramp:50")])
    assert words(model) == [
        (ramp(8, 32), ALL_ONES, 0, FLOW),
        (ramp(40, 5), 0x1F, 1, FLOW | TRUNCATED)]
    assert model.verdicts[-1][3] == "no open burst"
    assert model.register(0x4001)[0] & 0x00200000 == 0
    assert model.register(0x0004)[0] == 1


def test_wrong_map_length_leaves_list_unloaded():
    model = ubd_model.run(["map 0 1 beats=31", "  entry 0 first=0 count=8 bytes=40 flow=1", "end"])
    assert model.register(0x0004)[0] == 0
    assert model.register(0x0001)[0] == 1
    assert model.register(0x4040)[0] == 0x28008000


def test_core_reset_drops_bursts_and_unloads_lists():
    model = ubd_model.run(load(100) + [codeword(0, 45, "ramp:0", extra="seq=1"), "reset core",
                                       codeword(1, 20, "ramp:50")])
    assert verdicts(model) == [(0, "accepted"), (1, "misfit")]
    assert words(model) == [(ramp(8, 32), ALL_ONES, 0, FLOW)]
    assert model.free_slots() == 256
    assert model.register(0x0100)[0] == 1
    assert model.register(0x1000 + FLOW)[0] == 0


# Stored cases

def test_stored_cases_match():
    stimuli = sorted(glob.glob(os.path.join(CASES, "*.stim")))
    assert stimuli, "no stimulus files in tests/cases"
    for stimulus in stimuli:
        with open(stimulus) as stream:
            model = ubd_model.run(stream.readlines())
        expected = stimulus[:-len(".stim")] + ".expected"
        with open(expected) as stream:
            assert stream.read() == ubd_model.report(model, os.path.basename(stimulus)), stimulus


def main():
    failures = 0
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
            print("pass  %s" % name)
        except AssertionError as fault:
            failures += 1
            print("FAIL  %s %s" % (name, fault))
    print("%d of %d model tests passed" % (len(tests) - failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
