import random

import pytest

from snowpack_model import formats
from snowpack_model.formats import (ChannelRecord, EpochMarker, FormatError, ListModeEvent, Operation,
                                    PacketHeader, Request, Response, WaveformEvent)


def test_lane_split():
    assert formats.lane_words(4660) == (0x24, 0x34)
    assert formats.lane_words(-1) == (0x7F, 0x7F)
    assert formats.lane_words(-8192) == (0x40, 0x00)
    assert formats.sample_from_lanes(0x40, 0x00) == -8192
    assert formats.sample_from_lanes(0x3F, 0x7F) == 8191


def test_serial_bits_and_frame():
    frame, lane0, lane1 = formats.serialize([4660])
    assert frame == [1, 1, 1, 1, 0, 0, 0]
    assert lane0 == [0, 1, 0, 0, 1, 0, 0]
    assert lane1 == [0, 1, 1, 0, 1, 0, 0]


def test_lane_round_trip_with_bit_offset():
    rng = random.Random(5)
    samples = [rng.randint(-8192, 8191) for _ in range(50)]
    frame, lane0, lane1 = formats.serialize(samples)
    junk = [1, 0, 1]
    assert formats.frame_offset(junk + frame) == 3
    assert formats.deserialize(junk + frame, junk + lane0, junk + lane1) == samples
    assert formats.deserialize(junk + frame[:-4], junk + lane0[:-4], junk + lane1[:-4]) == samples[:-1]


def test_no_frame_alignment():
    with pytest.raises(FormatError):
        formats.frame_offset([1, 0] * 20)
    with pytest.raises(FormatError):
        formats.frame_offset([1, 1, 1, 1, 0, 0, 0] + [1, 0] * 10)


def test_ring_entry_and_wire_sample():
    assert formats.ring_entry(-1, True) == 0x7FFF
    assert formats.ring_entry(100, False) == 0x0064
    assert formats.decode_ring_entry(0x4000 | 0x2000) == (-8192, True)
    assert formats.pack_samples([-1, 100], [True, False]) == [0x7FFF0064]
    assert formats.unpack_samples([0x7FFF0064]) == ([-1, 100], [True, False])


def test_channel_record_words():
    record = ChannelRecord(channel=5, pretrigger=16, codes=[-1, 100], above=[True, False], minimum=-1,
                           maximum=100, cfd_valid=True, cfd_offset=-2, cfd_fraction=512)
    words = record.encode()
    assert words == [0x54020002, 0xFE800000, 0xFFFF0064, 0x7FFF0064]
    assert ChannelRecord.decode(words) == (record, 4)


def test_waveform_event_round_trip():
    rng = random.Random(9)
    records = []
    for channel in (1, 7, 15):
        codes = [rng.randint(-8192, 8191) for _ in range(10)]
        above = [rng.random() < 0.5 for _ in codes]
        records.append(ChannelRecord(channel, 4, codes, above, min(codes), max(codes),
                                     suppressed=channel == 7, cfd_valid=channel == 15, cfd_offset=-128,
                                     cfd_fraction=1023))
    event = WaveformEvent(number=0xDEADBEEF, readout_set=0x8082, timestamp=0xABCD12345678, records=records)
    words = event.encode()
    assert words[:4] == [0x10000000 | len(words), 0xDEADBEEF, 0x8082ABCD, 0x12345678]
    assert len(words) == 4 + 8 + 3 + 8
    decoded, length = WaveformEvent.decode(words)
    records[1].codes, records[1].above = [], []
    assert length == len(words) and decoded == event


def test_waveform_event_rejects_a_wrong_readout_set():
    event = WaveformEvent(0, 0b11, 0, [ChannelRecord(0, 0, [1, 2], [False, False], 1, 2)])
    with pytest.raises(FormatError):
        WaveformEvent.decode(event.encode())


def test_list_mode_words():
    event = ListModeEvent(channel=3, timestamp=0x123456789ABC, energy=0xBEEF, pileup=True, saturated=False,
                          cfd_valid=True, cfd_fraction=0x3FF)
    words = event.encode()
    assert words == [0x203A1234, 0x56789ABC, 0xBEEFFFC0, 0]
    assert len(formats.to_bytes(words)) == 16
    assert ListModeEvent.decode(words) == (event, 4)


def test_histogram_record():
    bins = list(range(2048))
    bins[5] = 0xFFFFFFFF
    words = formats.encode_histogram(9, bins)
    assert words[:2] == [0x21000802, 0x90000000] and len(words) == 2050
    assert formats.decode_histogram(words) == (9, bins, 2050)
    with pytest.raises(FormatError):
        formats.encode_histogram(0, [0] * 2047)


def test_skip_and_epoch_marker():
    assert formats.encode_skip(3) == [0x01000003, 0, 0]
    with pytest.raises(FormatError):
        formats.encode_skip(0)
    marker = EpochMarker(epoch=7, cause=0b11, lost=5)
    assert marker.encode() == [0x02000004, 7, 0x00030000, 5]
    assert EpochMarker.decode(marker.encode()) == (marker, 4)


def test_record_stream_walk():
    stream = (formats.encode_skip(2) + EpochMarker(1, 1, 0).encode()
              + ListModeEvent(0, 1, 2).encode() + formats.encode_histogram(0, [0] * 2048))
    assert [kind for kind, words in formats.split_records(stream)] == [0x01, 0x02, 0x20, 0x21]
    with pytest.raises(FormatError):
        formats.split_records([0x33000001])


def test_packet_header_and_packetize():
    header = PacketHeader(sequence=2, first_record=0xFFFF, count=364, position=728)
    assert header.encode() == [0x53440100, 2, 0xFFFF016C, 728]
    assert PacketHeader.decode(header.encode()) == header
    words = list(range(800))
    packets = formats.packetize(words, [0, 300, 740])
    assert [PacketHeader.decode(p) for p in packets] == [
        PacketHeader(0, 0, 364, 0), PacketHeader(1, 0xFFFF, 364, 364), PacketHeader(2, 12, 72, 728)]
    assert sum((p[4:] for p in packets), []) == words


def test_length_of_a_plain_read_is_ignored():
    request, status = formats.decode_request([0x53520100, 0, 1, 0x00050004])
    assert status == 0 and request.operations == [Operation(formats.OP_READ, 4)]


def test_register_request_round_trip():
    request = Request(sequence=41, token=0x1234, operations=[
        Operation(formats.OP_READ, 0x000C), Operation(formats.OP_WRITE, 0x000C, data=0xCAFEF00D),
        Operation(formats.OP_BURST, 0x8000, length=3)])
    words = request.encode()
    assert words == [0x53520100, 0x1234, 41, 0x0000000C, 0x4000000C, 0xCAFEF00D, 0x80038000]
    assert formats.decode_request(words) == (request, 0)
    opening = Request(sequence=1, open_session=True)
    assert opening.encode() == [0x53520101, 0, 1]
    assert formats.decode_request(opening.encode()) == (opening, 0)


@pytest.mark.parametrize("words", [
    [0x53530100, 0, 1],
    [0x53520200, 0, 1],
    [0x53520100, 0, 1, 0xC0000000],
    [0x53520100, 0, 1, 0x00000002],
    [0x53520100, 0, 1, 0x40000004],
    [0x53520100, 0, 1, 0x80000004],
    [0x53520101, 0, 1, 0x00000004],
])
def test_malformed_requests(words):
    assert formats.decode_request(words)[1] == 1


def test_too_long_request():
    fits = [0x53520100, 0, 1, 0x80000000 | 363 << 16]
    assert formats.decode_request(fits)[1] == 0
    assert formats.decode_request([0x53520100, 0, 1, 0x80000000 | 364 << 16])[1] == 2
    reads = [0x53520100, 0, 1] + [0x00000000] * 183
    assert formats.decode_request(reads)[1] == 2
    assert formats.decode_request(reads[:-1])[1] == 0


def test_response_round_trip():
    operations = [Operation(formats.OP_READ, 0), Operation(formats.OP_WRITE, 4, data=1),
                  Operation(formats.OP_BURST, 8, length=2)]
    response = Response(flags=1, token=99, sequence=41, status=0,
                        results=[(0, [0x12345678]), (0, []), (2, [5, 6])])
    words = response.encode()
    assert words[:4] == [0x53520181, 99, 41, 0x00000003]
    assert words[4:] == [0, 0x12345678, 0, 2, 5, 6]
    assert formats.decode_response(words, operations) == response
    rejected = Response(flags=0, token=0, sequence=3, status=4).encode()
    assert rejected == [0x53520180, 0, 3, 0x00040000]
    assert formats.decode_response(rejected, operations).results == []
