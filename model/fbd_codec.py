from dataclasses import dataclass, field

BEAT_BITS = 256
SUBBLOCKS = 32
ROWS = 8
CHANNELS = 4
PLANE_LIMIT = (8, 9, 9, 8)
WINDOW_BITS = 80
CONSTANT_CODE = 15

FLAG_HEADER = 1 << 4
FLAG_RESERVED = 1 << 5
FLAG_LENGTH = 1 << 6
FLAG_FRAMING = 1 << 7
FLAG_NAMES = ((FLAG_HEADER, "HEADER"), (FLAG_RESERVED, "RESERVED"),
              (FLAG_LENGTH, "LENGTH"), (FLAG_FRAMING, "FRAMING"))

FORMAT_ORDER = (
    ("R", "G", "B", "A"),
    ("B", "G", "R", "A"),
    ("A", "R", "G", "B"),
    ("A", "B", "G", "R"),
)


def flag_text(flags):
    names = [name for bit, name in FLAG_NAMES if flags & bit]
    return "+".join(names) if names else "none"


# headers

def header_word(planes, length):
    # the constant code keeps an 8-bit constant in bits 11:4
    width = 0xFF if planes == CONSTANT_CODE else 0x7F
    return (planes & 0xF) | ((length & width) << 4)


def header_fields(beats, subblock):
    beat = subblock // 16
    word = beats[beat] if beat < len(beats) else 0
    value = (word >> (16 * (subblock % 16))) & 0xFFFF
    return value & 0xF, (value >> 4) & 0x7F


def plane_count_valid(planes, channel):
    return planes <= PLANE_LIMIT[channel]


@dataclass
class Subblock:
    index: int
    planes: int
    length: int
    offset: int
    lane_planes: int
    header_error: bool
    reserved: bool
    length_error: bool


def parse_headers(beats):
    subblocks = []
    offset = 0
    for s in range(SUBBLOCKS):
        planes, length = header_fields(beats, s)
        channel = s % CHANNELS
        reserved = planes == CONSTANT_CODE
        header_error = not reserved and not plane_count_valid(planes, channel)
        if reserved:
            length = 0
        length_error = False
        lane_planes = 0
        if not reserved and not header_error:
            length_error = not (8 * planes <= length <= 8 * planes + 8)
            lane_planes = planes
        subblocks.append(Subblock(s, planes, length, offset, lane_planes,
                                  header_error, reserved, length_error))
        offset += length
    return subblocks, offset


def expected_beats(total_bits):
    return 2 + (total_bits + BEAT_BITS - 1) // BEAT_BITS


# segment coding

def encode_segment(coefficients, planes):
    bits = []
    significant = [False] * 8
    for plane in range(planes - 1, -1, -1):
        for i, value in enumerate(coefficients):
            magnitude = abs(value)
            bit = (magnitude >> plane) & 1
            bits.append(bit)
            if not significant[i] and bit:
                significant[i] = True
                bits.append(1 if value < 0 else 0)
    return bits


def decode_segment(read_bit, offset, planes):
    magnitude = [0] * 8
    negative = [False] * 8
    significant = [False] * 8
    cursor = offset
    for plane in range(planes - 1, -1, -1):
        for i in range(8):
            bit = read_bit(cursor)
            cursor += 1
            if significant[i]:
                magnitude[i] |= bit << plane
            elif bit:
                significant[i] = True
                magnitude[i] |= 1 << plane
                negative[i] = bool(read_bit(cursor))
                cursor += 1
    values = [-m if n else m for m, n in zip(magnitude, negative)]
    return values, cursor - offset


def minimum_planes(coefficients):
    return max(abs(v) for v in coefficients).bit_length()


# colour transform

def forward_ycocg(red, green, blue):
    co = red - blue
    t = blue + (co >> 1)
    cg = green - t
    y = t + (cg >> 1)
    return y, co, cg


def inverse_ycocg(y, co, cg):
    t = y - (cg >> 1)
    green = cg + t
    blue = t - (co >> 1)
    red = blue + co
    return red, green, blue


def pixels_to_coefficients(pixels, transform):
    coefficients = [[0] * 8 for _ in range(SUBBLOCKS)]
    for row in range(ROWS):
        channels = [[0] * 8 for _ in range(CHANNELS)]
        for column in range(8):
            red, green, blue, alpha = pixels[row][column]
            if transform:
                first, second, third = forward_ycocg(red, green, blue)
            else:
                first, second, third = red, green, blue
            for channel, value in enumerate((first, second, third, alpha)):
                channels[channel][column] = value
        for channel in range(CHANNELS):
            values = channels[channel]
            row_coefficients = [values[0]] + [v - values[0] for v in values[1:]]
            coefficients[4 * row + channel] = row_coefficients
    return coefficients


def coefficients_to_pixels(coefficients, transform):
    pixels = []
    for row in range(ROWS):
        channels = []
        for channel in range(CHANNELS):
            c = coefficients[4 * row + channel]
            channels.append([c[0]] + [c[0] + c[i] for i in range(1, 8)])
        line = []
        for column in range(8):
            first, second, third, alpha = (channels[k][column] for k in range(CHANNELS))
            if transform:
                red, green, blue = inverse_ycocg(first, second, third)
            else:
                red, green, blue = first, second, third
            line.append((red & 0xFF, green & 0xFF, blue & 0xFF, alpha & 0xFF))
        pixels.append(line)
    return pixels


# pixel beats

def pack_pixel(pixel, pixel_format):
    named = dict(zip("RGBA", pixel))
    word = 0
    for byte, name in enumerate(FORMAT_ORDER[pixel_format]):
        word |= named[name] << (8 * byte)
    return word


def pixel_beats(pixels, pixel_format):
    beats = []
    for row in range(ROWS):
        for half in range(2):
            word = 0
            for k in range(4):
                word |= pack_pixel(pixels[row][4 * half + k], pixel_format) << (32 * k)
            beats.append(word)
    return beats


# tile encoder

@dataclass
class CodedTile:
    beats: list
    last: list
    coefficients: list = field(default_factory=list)
    planes: list = field(default_factory=list)


def encode_tile(coefficients, planes=None, lengths=None, headers=None):
    # a length override cuts or zero-pads the segment, and a raw header field is
    # followed by that many zero bits (none for the constant code)
    if planes is None:
        planes = [minimum_planes(c) for c in coefficients]
    fields = []
    stream = []
    for s in range(SUBBLOCKS):
        if headers is not None and headers[s] is not None:
            fields.append(headers[s])
            if headers[s][0] != CONSTANT_CODE:
                stream.extend([0] * headers[s][1])
            continue
        bits = encode_segment(coefficients[s], planes[s])
        length = len(bits)
        if lengths is not None and lengths[s] is not None:
            length = lengths[s]
            bits = (bits + [0] * length)[:length]
        fields.append((planes[s], length))
        stream.extend(bits)
    return assemble_tile(fields, stream, coefficients, planes)


def assemble_tile(fields, stream, coefficients=None, planes=None):
    header_beats = [0, 0]
    for s, (p, length) in enumerate(fields):
        header_beats[s // 16] |= header_word(p, length) << (16 * (s % 16))
    payload_beats = []
    for start in range(0, len(stream), BEAT_BITS):
        word = 0
        for k, bit in enumerate(stream[start:start + BEAT_BITS]):
            word |= bit << k
        payload_beats.append(word)
    beats = header_beats + payload_beats
    last = [False] * len(beats)
    last[-1] = True
    return CodedTile(beats, last, coefficients or [], planes or [])


def encode_pixels(pixels, transform, extra_planes=None, padding=None):
    coefficients = pixels_to_coefficients(pixels, transform)
    planes = []
    lengths = []
    for s in range(SUBBLOCKS):
        p = minimum_planes(coefficients[s])
        if extra_planes is not None:
            p = min(PLANE_LIMIT[s % CHANNELS], p + extra_planes[s])
        planes.append(p)
        if padding is not None:
            natural = 8 * p + sum(1 for v in coefficients[s] if v)
            lengths.append(min(natural + padding[s], 8 * p + 8, 127))
        else:
            lengths.append(None)
    return encode_tile(coefficients, planes, lengths)


# tile decoder

@dataclass
class DecodedTile:
    flags: int
    pixels: list
    beats: list
    coefficients: list
    subblocks: list
    expected_beats: int
    received_beats: int


def decode_tile(beats, transform=1, pixel_format=0):
    received = len(beats)
    header = [beats[0] if received > 0 else 0, beats[1] if received > 1 else 0]
    subblocks, total = parse_headers(header)
    expected = expected_beats(total)
    final = min(received, expected)
    payload = beats[2:final]
    payload_limit = BEAT_BITS * len(payload)

    def read_bit(k):
        if k >= payload_limit:
            return 0
        return (payload[k // BEAT_BITS] >> (k % BEAT_BITS)) & 1

    flags = 0
    coefficients = []
    for sub in subblocks:
        if sub.header_error:
            flags |= FLAG_HEADER
        if sub.reserved:
            flags |= FLAG_RESERVED
        if sub.length_error:
            flags |= FLAG_LENGTH
        if sub.lane_planes:
            values, _ = decode_segment(read_bit, sub.offset, sub.lane_planes)
        else:
            values = [0] * 8
        coefficients.append(values)
    if received != expected:
        flags |= FLAG_FRAMING
    pixels = coefficients_to_pixels(coefficients, transform)
    return DecodedTile(flags, pixels, pixel_beats(pixels, pixel_format), coefficients,
                       subblocks, expected, received)


def split_tiles(beats, last):
    tiles = []
    current = []
    for word, is_last in zip(beats, last):
        current.append(word)
        if is_last:
            tiles.append(current)
            current = []
    return tiles, current


def segment_window(beats, sub, payload_bits):
    word = 0
    for k in range(WINDOW_BITS):
        position = sub.offset + k
        if position < payload_bits:
            word |= ((beats[2 + position // BEAT_BITS] >> (position % BEAT_BITS)) & 1) << k
    return word
