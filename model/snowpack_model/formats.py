from dataclasses import dataclass, field

from .common import SAMPLE_MAX, SAMPLE_MIN, to_signed, to_unsigned

TYPE_SKIP = 0x01
TYPE_EPOCH = 0x02
TYPE_WAVEFORM = 0x10
TYPE_LIST = 0x20
TYPE_HISTOGRAM = 0x21

STREAM_MAGIC = 0x5344
REGISTER_MAGIC = 0x5352
VERSION = 1
PACKET_WORDS = 364
HISTOGRAM_BINS = 2048
FRAME_WORD = 0b1111000
LANE_BITS = 7

OP_READ = 0
OP_WRITE = 1
OP_BURST = 2
OP_INVALID = 3


class FormatError(ValueError):
    pass


def field_value(word, msb, lsb):
    return word >> lsb & ((1 << (msb - lsb + 1)) - 1)


def put(value, msb, lsb):
    width = msb - lsb + 1
    if not 0 <= value < 1 << width:
        raise FormatError(f"{value} does not fit bits {msb}:{lsb}")
    return value << lsb


def record_header(record_type, length):
    return put(record_type, 31, 24) | put(length, 23, 0)


def record_type(word):
    return word >> 24


def record_length(word):
    return word & 0xFFFFFF


# samples and lanes

def check_code(x):
    if not SAMPLE_MIN <= x <= SAMPLE_MAX:
        raise FormatError(f"sample {x} is not a 14-bit code")


def ring_entry(x, above):
    check_code(x)
    return to_unsigned(x, 14) | int(bool(above)) << 14


def decode_ring_entry(entry):
    return to_signed(entry, 14), bool(entry >> 14 & 1)


def wire_sample(x, above):
    return ring_entry(x, above)


def decode_wire_sample(half):
    return decode_ring_entry(half & 0x7FFF)


def pack_samples(codes, above):
    if len(codes) % 2:
        raise FormatError("an odd number of samples cannot fill words")
    return [wire_sample(codes[i], above[i]) << 16 | wire_sample(codes[i + 1], above[i + 1])
            for i in range(0, len(codes), 2)]


def unpack_samples(words):
    codes, above = [], []
    for word in words:
        for half in (word >> 16, word & 0xFFFF):
            x, flag = decode_wire_sample(half)
            codes.append(x)
            above.append(flag)
    return codes, above


def lane_words(x):
    check_code(x)
    code = to_unsigned(x, 14)
    return code >> 7, code & 0x7F


def sample_from_lanes(lane0, lane1):
    return to_signed(lane0 << 7 | lane1, 14)


def word_bits(word):
    return [word >> (LANE_BITS - 1 - i) & 1 for i in range(LANE_BITS)]


def serialize(samples):
    """bit streams of the frame lane and both data lanes, most significant bit first"""
    frame, lane0, lane1 = [], [], []
    for x in samples:
        high, low = lane_words(x)
        frame += word_bits(FRAME_WORD)
        lane0 += word_bits(high)
        lane1 += word_bits(low)
    return frame, lane0, lane1


def frame_offset(frame):
    pattern = word_bits(FRAME_WORD)
    for offset in range(min(LANE_BITS, len(frame) - LANE_BITS + 1)):
        if all(frame[offset + i * LANE_BITS:offset + (i + 1) * LANE_BITS] == pattern
               for i in range((len(frame) - offset) // LANE_BITS)):
            return offset
    raise FormatError("no frame word alignment")


def deserialize(frame, lane0, lane1):
    offset = frame_offset(frame)
    samples = []
    for start in range(offset, len(frame) - LANE_BITS + 1, LANE_BITS):
        high = low = 0
        for i in range(LANE_BITS):
            high = high << 1 | lane0[start + i]
            low = low << 1 | lane1[start + i]
        samples.append(sample_from_lanes(high, low))
    return samples


# waveform event

@dataclass
class ChannelRecord:
    channel: int
    pretrigger: int
    codes: list
    above: list
    minimum: int
    maximum: int
    suppressed: bool = False
    cfd_valid: bool = False
    cfd_offset: int = 0
    cfd_fraction: int = 0

    def encode(self):
        count = 0 if self.suppressed else len(self.codes)
        words = [
            put(self.channel, 31, 28) | put(int(self.suppressed), 27, 27) | put(int(self.cfd_valid), 26, 26)
            | put(self.pretrigger, 25, 13) | put(count, 12, 0),
            put(to_unsigned(self.cfd_offset, 8), 31, 24) | put(self.cfd_fraction, 23, 14),
            put(to_unsigned(self.minimum, 16), 31, 16) | put(to_unsigned(self.maximum, 16), 15, 0),
        ]
        if not -128 <= self.cfd_offset <= 127:
            raise FormatError(f"cfd offset {self.cfd_offset} does not fit 8 bits")
        if not self.suppressed:
            words += pack_samples(self.codes, self.above)
        return words

    @classmethod
    def decode(cls, words):
        head = words[0]
        suppressed = bool(head >> 27 & 1)
        count = field_value(head, 12, 0)
        if suppressed and count:
            raise FormatError("suppressed record with samples")
        if count % 2:
            raise FormatError("odd sample count")
        if len(words) < 3 + count // 2:
            raise FormatError("truncated channel record")
        codes, above = unpack_samples(words[3:3 + count // 2])
        if words[1] & 0x3FFF:
            raise FormatError("reserved bits set in channel record")
        record = cls(channel=field_value(head, 31, 28), pretrigger=field_value(head, 25, 13),
                     codes=codes, above=above,
                     minimum=to_signed(words[2] >> 16, 16), maximum=to_signed(words[2] & 0xFFFF, 16),
                     suppressed=suppressed, cfd_valid=bool(head >> 26 & 1),
                     cfd_offset=to_signed(words[1] >> 24, 8), cfd_fraction=field_value(words[1], 23, 14))
        return record, 3 + count // 2


@dataclass
class WaveformEvent:
    number: int
    readout_set: int
    timestamp: int
    records: list = field(default_factory=list)

    def encode(self):
        body = []
        for record in sorted(self.records, key=lambda r: r.channel):
            body += record.encode()
        length = 4 + len(body)
        return [record_header(TYPE_WAVEFORM, length), self.number & 0xFFFFFFFF,
                put(self.readout_set, 31, 16) | put(self.timestamp >> 32, 15, 0),
                self.timestamp & 0xFFFFFFFF] + body

    @classmethod
    def decode(cls, words):
        if record_type(words[0]) != TYPE_WAVEFORM:
            raise FormatError("not a waveform event")
        length = record_length(words[0])
        if length < 4 or len(words) < length:
            raise FormatError("truncated waveform event")
        event = cls(number=words[1], readout_set=words[2] >> 16,
                    timestamp=(words[2] & 0xFFFF) << 32 | words[3])
        position = 4
        while position < length:
            record, used = ChannelRecord.decode(words[position:length])
            event.records.append(record)
            position += used
        if position != length:
            raise FormatError("channel records overrun the event length")
        channels = [record.channel for record in event.records]
        if channels != [c for c in range(16) if event.readout_set >> c & 1]:
            raise FormatError("records do not match the readout set")
        return event, length


# list mode and histogram

@dataclass
class ListModeEvent:
    channel: int
    timestamp: int
    energy: int
    pileup: bool = False
    saturated: bool = False
    cfd_valid: bool = False
    cfd_fraction: int = 0
    shape: int = 0

    def encode(self):
        return [
            put(TYPE_LIST, 31, 24) | put(self.channel, 23, 20) | put(int(self.pileup), 19, 19)
            | put(int(self.saturated), 18, 18) | put(int(self.cfd_valid), 17, 17)
            | put(self.timestamp >> 32, 15, 0),
            self.timestamp & 0xFFFFFFFF,
            put(self.energy, 31, 16) | put(self.cfd_fraction, 15, 6),
            put(self.shape, 31, 16),
        ]

    @classmethod
    def decode(cls, words):
        if len(words) < 4 or record_type(words[0]) != TYPE_LIST:
            raise FormatError("not a list-mode event")
        return cls(channel=field_value(words[0], 23, 20), timestamp=(words[0] & 0xFFFF) << 32 | words[1],
                   energy=words[2] >> 16, pileup=bool(words[0] >> 19 & 1),
                   saturated=bool(words[0] >> 18 & 1), cfd_valid=bool(words[0] >> 17 & 1),
                   cfd_fraction=field_value(words[2], 15, 6), shape=words[3] >> 16), 4


def encode_histogram(channel, bins):
    if len(bins) != HISTOGRAM_BINS:
        raise FormatError("a histogram has 2,048 bins")
    for count in bins:
        if not 0 <= count <= 0xFFFFFFFF:
            raise FormatError(f"bin count {count} does not fit 32 bits")
    return [record_header(TYPE_HISTOGRAM, HISTOGRAM_BINS + 2), put(channel, 31, 28)] + list(bins)


def decode_histogram(words):
    if record_type(words[0]) != TYPE_HISTOGRAM or record_length(words[0]) != HISTOGRAM_BINS + 2:
        raise FormatError("not a histogram record")
    if len(words) < HISTOGRAM_BINS + 2:
        raise FormatError("truncated histogram record")
    return words[1] >> 28, list(words[2:HISTOGRAM_BINS + 2]), HISTOGRAM_BINS + 2


def encode_skip(length):
    if length < 1:
        raise FormatError("a skip record has at least one word")
    return [record_header(TYPE_SKIP, length)] + [0] * (length - 1)


@dataclass
class EpochMarker:
    epoch: int
    cause: int
    lost: int

    def encode(self):
        return [record_header(TYPE_EPOCH, 4), self.epoch, put(self.cause, 31, 16), min(self.lost, 0xFFFFFFFF)]

    @classmethod
    def decode(cls, words):
        if len(words) < 4 or words[0] != record_header(TYPE_EPOCH, 4):
            raise FormatError("not an epoch marker")
        return cls(epoch=words[1], cause=words[2] >> 16, lost=words[3]), 4


def split_records(words):
    """walk a record stream and return (type, words) pairs"""
    records = []
    position = 0
    while position < len(words):
        kind = record_type(words[position])
        length = record_length(words[position])
        if kind not in (TYPE_SKIP, TYPE_EPOCH, TYPE_WAVEFORM, TYPE_LIST, TYPE_HISTOGRAM):
            raise FormatError(f"unknown record type 0x{kind:02x} at word {position}")
        if kind == TYPE_LIST:
            length = 4
        if length < 1 or position + length > len(words):
            raise FormatError(f"bad length {length} at word {position}")
        records.append((kind, words[position:position + length]))
        position += length
    return records


# stream packets

@dataclass
class PacketHeader:
    sequence: int
    first_record: int
    count: int
    position: int

    def encode(self):
        if self.count > PACKET_WORDS:
            raise FormatError("a packet carries at most 364 data words")
        return [put(STREAM_MAGIC, 31, 16) | put(VERSION, 15, 8), self.sequence & 0xFFFFFFFF,
                put(self.first_record, 31, 16) | put(self.count, 15, 0), self.position & 0xFFFFFFFF]

    @classmethod
    def decode(cls, words):
        if len(words) < 4 or words[0] >> 16 != STREAM_MAGIC or field_value(words[0], 15, 8) != VERSION:
            raise FormatError("not a stream packet")
        return cls(sequence=words[1], first_record=words[2] >> 16, count=words[2] & 0xFFFF, position=words[3])


def packetize(words, boundaries, start_sequence=0, start_position=0):
    """cut a word stream into packets, given the word indices at which records start"""
    starts = sorted(boundaries)
    packets = []
    for index, begin in enumerate(range(0, len(words), PACKET_WORDS)):
        chunk = words[begin:begin + PACKET_WORDS]
        inside = [b - begin for b in starts if begin <= b < begin + len(chunk)]
        header = PacketHeader(start_sequence + index, inside[0] if inside else 0xFFFF, len(chunk),
                              start_position + begin)
        packets.append(header.encode() + chunk)
    return packets


# register protocol

@dataclass
class Operation:
    opcode: int
    address: int
    length: int = 0
    data: int = 0

    def encode(self):
        words = [put(self.opcode, 31, 30) | put(self.length, 29, 16) | put(self.address, 15, 0)]
        if self.opcode == OP_WRITE:
            words.append(self.data & 0xFFFFFFFF)
        return words

    def result_words(self):
        return {OP_READ: 2, OP_WRITE: 1, OP_BURST: 1 + self.length}[self.opcode]


@dataclass
class Request:
    sequence: int
    token: int = 0
    open_session: bool = False
    operations: list = field(default_factory=list)

    def encode(self):
        words = [put(REGISTER_MAGIC, 31, 16) | put(VERSION, 15, 8) | int(self.open_session),
                 self.token & 0xFFFFFFFF, self.sequence & 0xFFFFFFFF]
        for operation in self.operations:
            words += operation.encode()
        return words


def decode_request(words):
    """(request, status), where status 1 or 2 rejects the request whole"""
    if len(words) < 3 or words[0] >> 16 != REGISTER_MAGIC or field_value(words[0], 15, 8) != VERSION:
        return None, 1
    request = Request(sequence=words[2], token=words[1], open_session=bool(words[0] & 1))
    position = 3
    while position < len(words):
        word = words[position]
        opcode = word >> 30
        length = field_value(word, 29, 16)
        address = word & 0xFFFF
        if opcode == OP_INVALID or address % 4:
            return request, 1
        if opcode == OP_BURST and length == 0:
            return request, 1
        operation = Operation(opcode, address, length if opcode == OP_BURST else 0)
        position += 1
        if opcode == OP_WRITE:
            if position >= len(words):
                return request, 1
            operation.data = words[position]
            position += 1
        request.operations.append(operation)
    if request.open_session and request.operations:
        return request, 1
    if sum(operation.result_words() for operation in request.operations) > PACKET_WORDS:
        return request, 2
    return request, 0


@dataclass
class Response:
    flags: int
    token: int
    sequence: int
    status: int
    results: list = field(default_factory=list)

    def encode(self):
        words = [put(REGISTER_MAGIC, 31, 16) | put(VERSION, 15, 8) | (self.flags | 0x80),
                 self.token & 0xFFFFFFFF, self.sequence & 0xFFFFFFFF,
                 put(self.status, 31, 16) | put(len(self.results), 15, 0)]
        for status, data in self.results:
            words.append(status)
            words += list(data)
        return words


def decode_response(words, operations):
    if len(words) < 4 or words[0] >> 16 != REGISTER_MAGIC or not words[0] & 0x80:
        raise FormatError("not a register response")
    response = Response(flags=words[0] & 0x7F, token=words[1], sequence=words[2], status=words[3] >> 16)
    executed = words[3] & 0xFFFF
    position = 4
    for operation in operations[:executed]:
        size = operation.result_words()
        if position + size > len(words):
            raise FormatError("truncated response")
        response.results.append((words[position], words[position + 1:position + size]))
        position += size
    if position != len(words):
        raise FormatError("response length does not match its operations")
    return response


def to_bytes(words):
    return b"".join(word.to_bytes(4, "big") for word in words)


def from_bytes(data):
    if len(data) % 4:
        raise FormatError("payload is not whole words")
    return [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)]
