"""Reference model of Rainy-HRW: ingress stream rules, field patch and egress copies."""

from dataclasses import dataclass, field

BEAT_BYTES = 32
HEAD_BYTES = 64
TRAILER_BYTES = 8
MIN_LENGTH = 60
MAX_LENGTH = 8192
SLICES = 8
TEMPLATES = 64
FULL_KEEP = (1 << BEAT_BYTES) - 1


def beats_for(length):
    return (length + BEAT_BYTES - 1) // BEAT_BYTES


@dataclass
class Template:
    head: bytes = bytes(HEAD_BYTES)
    length: int = 0
    offset: int = 0
    vlan: bool = False
    ipv4: bool = False
    udp: bool = False

    def descriptor_word(self):
        word = self.length & 0x7F
        word |= (self.offset & 0x3F) << 8
        word |= int(self.vlan) << 16
        word |= int(self.ipv4) << 17
        word |= int(self.udp) << 18
        return word


@dataclass
class Descriptor:
    mask: int
    copies: int
    template: int
    tci: int
    length: int

    def tuser(self):
        word = self.mask & 0xFF
        word |= ((self.copies - 1) & 0x3) << 8
        word |= (self.template & 0x3F) << 10
        word |= (self.tci & 0xFFFF) << 16
        word |= (self.length & 0x3FFF) << 32
        return word | (1 << 46)


@dataclass
class Beat:
    data: bytes
    keep: int = FULL_KEEP
    last: bool = False
    descriptor: Descriptor = None

    def tuser(self):
        return self.descriptor.tuser() if self.descriptor else 0


@dataclass
class Frame:
    first_beat: int
    descriptor: Descriptor
    beats: list = field(default_factory=list)
    body: bytes = b""
    last_beat: bytes = bytes(BEAT_BYTES)
    dropped: bool = False
    short: bool = False
    long: bool = False
    keep_error: bool = False


@dataclass
class Counters:
    frames: int = 0
    dropped: int = 0
    short: int = 0
    long: int = 0
    keep_errors: int = 0
    discarded: int = 0


def put16(buffer, position, value):
    for index, byte in ((position, value >> 8), (position + 1, value & 0xFF)):
        if index < HEAD_BYTES:
            buffer[index] = byte & 0xFF


def ipv4_checksum(header):
    total = 0
    for i in range(0, 20, 2):
        total += (header[i] << 8) | header[i + 1]
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def patch_head(template, tci, frame_length):
    """The head bytes that a copy emits, after the field patch."""
    head = bytearray(template.head)
    h = template.length
    o = template.offset
    if template.vlan:
        put16(head, 14, tci)
    if template.ipv4:
        put16(head, o + 2, h - o + frame_length + TRAILER_BYTES)
        put16(head, o + 10, 0)
        window = bytes(head[o:o + 20]).ljust(20, b"\0")
        put16(head, o + 10, ipv4_checksum(window))
    if template.udp:
        put16(head, o + 24, h - (o + 20) + frame_length + TRAILER_BYTES)
    return bytes(head[:h])


def copy_bytes(template, tci, body):
    """A copy on the wire, with the trailer left as zeros (the timestamp is open)."""
    return patch_head(template, tci, len(body)) + body + bytes(TRAILER_BYTES)


def unsent_bytes(template, frame):
    """The frame's last-beat bytes past its length, at the lanes of the copy's last beat where they would
    land unmasked; only lanes with tkeep low are kept, and zero means no such byte."""
    head = template.length
    length = frame.descriptor.length
    total = head + length + TRAILER_BYTES
    last = (total - 1) // BEAT_BYTES
    end = beats_for(length) * BEAT_BYTES
    lanes = bytearray(BEAT_BYTES)
    for lane in range(total % BEAT_BYTES or BEAT_BYTES, BEAT_BYTES):
        offset = BEAT_BYTES * last + lane - head
        if length <= offset < end:
            lanes[lane] = frame.last_beat[offset - end + BEAT_BYTES]
    return bytes(lanes)


def keep_is_run(keep):
    return keep != 0 and (keep & (keep + 1)) == 0


class Ingress:
    """Splits the s_axis beat stream into frames and applies the stream rules."""

    def __init__(self):
        self.counters = Counters()
        self.open_frame = None
        self.beat_index = 0

    def reset(self):
        self.counters = Counters()
        self.open_frame = None

    def push(self, beat):
        """Takes one beat; returns the frames that it closes."""
        closed = []
        if beat.descriptor is not None:
            if self.open_frame is not None:
                closed.append(self.close())
            self.open_frame = Frame(self.beat_index, beat.descriptor)
            self.open_frame.beats.append(beat)
        elif self.open_frame is not None:
            self.open_frame.beats.append(beat)
        else:
            self.counters.discarded += 1
        self.beat_index += 1
        if beat.last and self.open_frame is not None:
            closed.append(self.close())
        return closed

    def close(self):
        frame = self.open_frame
        self.open_frame = None
        descriptor = frame.descriptor
        if not MIN_LENGTH <= descriptor.length <= MAX_LENGTH or descriptor.mask == 0:
            frame.dropped = True
            self.counters.dropped += 1
            return frame

        self.counters.frames += 1
        wanted = beats_for(descriptor.length)
        received = len(frame.beats)
        frame.short = received < wanted
        frame.long = received > wanted
        self.counters.short += frame.short
        self.counters.long += frame.long

        keeps = [beat.keep for beat in frame.beats]
        frame.keep_error = any(keep != FULL_KEEP for keep in keeps[:-1]) or not keep_is_run(keeps[-1])
        self.counters.keep_errors += frame.keep_error

        body = b"".join(beat.data for beat in frame.beats[:wanted])
        frame.body = body.ljust(wanted * BEAT_BYTES, b"\0")[:descriptor.length]
        if received >= wanted:
            frame.last_beat = frame.beats[wanted - 1].data
        return frame


def expected_copies(frame, templates):
    """(slice, copy number, template index, bytes) for every copy of an admitted frame."""
    result = []
    if frame.dropped:
        return result
    descriptor = frame.descriptor
    for slice_index in range(SLICES):
        if not descriptor.mask >> slice_index & 1:
            continue
        for copy in range(descriptor.copies):
            index = (descriptor.template + copy) % TEMPLATES
            template = templates[slice_index][index]
            result.append((slice_index, copy, index, copy_bytes(template, descriptor.tci, frame.body),
                           unsent_bytes(template, frame)))
    return result
