# ============================================================================
# test_model.py : checks of the reference model
# ============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_vectors  # noqa: E402
import otuc  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


# ---------------------------------------------------------------- frame feed
def receive_frames(receiver, source, frames):
    for frame in frames:
        receiver.receive(source.frame(frame))


# ---------------------------------------------------------------- frame layout
def test_overhead_word_layout():
    source = otuc.LineSource(2, mfas_base=0x10)
    word = source.overhead_word(5)
    assert [otuc.get_byte(word, position) for position in range(6)] == list(otuc.FAS)
    assert otuc.get_byte(word, otuc.BYTE_MFAS) == 0x15
    assert otuc.get_byte(word, otuc.BYTE_TTI) == otuc.rx_trace_byte(2, 0x15)
    assert otuc.get_byte(word, otuc.BYTE_STATUS) & 0x03 == 0


def test_bip_skips_otu_overhead_only():
    word = otuc.word_from_bytes([0xFF] * 13 + [0x01, 0x0F, 0xF0])
    assert otuc.bip_word(word, 0) == 0xFF
    assert otuc.bip_word(word, 478) == 0xFF
    assert otuc.bip_word(word, 1) == 0x01


# ---------------------------------------------------------------- receive
def test_in_frame_after_two_fas_and_clean_counts():
    receiver = otuc.LaneReceiver()
    source = otuc.LineSource(0)
    receiver.receive(source.frame(1))
    assert not receiver.in_frame
    receive_frames(receiver, source, range(2, 8))
    assert receiver.in_frame
    assert receiver.counters.bip_errors == 0
    assert receiver.counters.frames == 6
    assert not receiver.mfas_error


def test_bip_errors_counted_and_returned():
    source = otuc.LineSource(1, payload_flips={5: 3}, bip_masks={9: 0x81})
    receiver = otuc.LaneReceiver()
    receive_frames(receiver, source, range(1, 12))
    assert receiver.counters.bip_errors == 5
    assert receiver.bei_returned == 5


def test_received_bei_and_biae():
    source = otuc.LineSource(3, bei={4: 3, 5: 8, 6: 9, 7: otuc.BEI_BIAE})
    receiver = otuc.LaneReceiver()
    receive_frames(receiver, source, range(1, 9))
    assert receiver.counters.bei == 11
    assert receiver.counters.biae == 1


def test_oof_after_five_missed_fas_and_lof():
    source = otuc.LineSource(4, fas_errors={6} | set(range(10, 18)))
    receiver = otuc.LaneReceiver(lof_frames=2)
    receive_frames(receiver, source, range(1, 10))
    assert receiver.in_frame and receiver.counters.oof == 0
    receive_frames(receiver, source, range(10, 15))
    assert not receiver.in_frame and receiver.counters.oof == 1
    receive_frames(receiver, source, range(15, 17))
    assert receiver.lof
    receive_frames(receiver, source, range(17, 21))
    assert receiver.in_frame and not receiver.lof


def test_trace_accepted_after_three_multiframes_and_tim():
    source = otuc.LineSource(5, mfas_base=256 - 3)
    receiver = otuc.LaneReceiver(tim_enable=True, expected_trace=list(source.trace))
    receive_frames(receiver, source, range(1, 3 + 2 * otuc.MULTIFRAME))
    assert receiver.accepted_changes == 0
    assert receiver.tim
    receive_frames(receiver, source, range(3 + 2 * otuc.MULTIFRAME, 3 + 3 * otuc.MULTIFRAME))
    assert receiver.accepted == source.trace
    assert receiver.accepted_changes == 1
    assert not receiver.tim


# ---------------------------------------------------------------- transmit
def test_transmit_regenerates_section_overhead():
    transmitter = otuc.LaneTransmitter(6)
    frames = [otuc.framer_frame(6, frame, 0x5A) for frame in range(4)]
    lines = [transmitter.send(words) for words in frames]
    head = lines[3][0]
    assert otuc.get_byte(head, otuc.BYTE_MFAS) == 0x5D
    assert otuc.get_byte(head, otuc.BYTE_BIP) == otuc.bip_frame(lines[1])
    assert otuc.get_byte(head, otuc.BYTE_TTI) == otuc.tx_trace_byte(6, 0x5D % 64)
    assert lines[3][1:] == frames[3][1:]
    assert transmitter.mfas_errors == 0


def test_transmit_ais_keeps_section_overhead_only():
    transmitter = otuc.LaneTransmitter(0)
    line = transmitter.send(otuc.framer_frame(0, 0, 0), ais=True)
    assert all(word == (1 << 128) - 1 for word in line[1:])
    assert otuc.get_byte(line[0], 0) == 0xF6
    assert all(otuc.get_byte(line[0], position) == 0xFF for position in range(14, 16))


def test_transmit_bei_drains_eight_per_frame():
    transmitter = otuc.LaneTransmitter(1)
    transmitter.add_receive_errors(11)
    sent = []
    for frame in range(3):
        line = transmitter.send(otuc.framer_frame(1, frame, 0))
        sent.append(otuc.get_byte(line[0], otuc.BYTE_STATUS) >> 4)
    assert sent == [8, 3, 0]


# ---------------------------------------------------------------- top
def test_gcc0_rings_full_and_empty():
    ring = otuc.GccRing()
    for value in range(otuc.GccRing.ENTRIES):
        assert ring.push(value)
    assert not ring.push(0xFFFF)
    ring.read_count = ring.write_count
    assert ring.pop() is None


def test_trace_address_map():
    assert otuc.trace_address(0, 0, 0) == (0x9000, 0)
    assert otuc.trace_address(1, 1, 33) == (0x9000 + (11 << 5), 8)
    assert otuc.gcc0_address(0xA000, 2, 5) == (0xA000 + 4 * 66, 16)


# ---------------------------------------------------------------- bench vectors
def test_bench_vectors_match_model():
    gen_vectors.check_vectors(CASES / "otuc_vectors.hex")


def test_bench_vectors_check_rejects_bad_file():
    with pytest.raises(gen_vectors.VectorMismatch, match="rx lane 3 frame 3"):
        gen_vectors.check_vectors(CASES / "otuc_vectors_bad.hex")
