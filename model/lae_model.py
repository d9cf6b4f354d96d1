TOKEN = 1
TILE = 2
WEIGHT = 3
TABLE = 4

REQUANT_ATT = 0x01
REQUANT_CONV = 0x02

HEADS = 8
LAYERS = 8
ROWS = 32
HEAD_ORDER = (0, 4, 1, 5, 2, 6, 3, 7)

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK256 = (1 << 256) - 1


class UnknownValue(Exception):
    pass


# NUMBER FORMATS

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def unpack(word, count, bits=8):
    return [signed(word >> (bits * n), bits) for n in range(count)]


def pack(values, bits=8):
    word = 0
    for n, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * n)
    return word


def requantize(value, register):
    multiplier = register & 0xFFFF
    shift = (register >> 16) & 0x1F
    rounding = 1 << (shift - 1) if shift else 0
    return saturate((value * multiplier + rounding) >> shift, 8)


# HEAD

class Head:
    def __init__(self, eco=False):
        self.eco = eco
        self.state = [[[None] * ROWS for row in range(ROWS)] for layer in range(LAYERS)]
        self.table = [None] * 256
        self.weights = [None] * 256

    def write_table(self, address, entry):
        self.table[address % 256] = entry & MASK32

    def write_weight(self, address, word):
        self.weights[address % 256] = word & MASK64

    def token_layer(self, q, k, v, layer, shift, start):
        state = self.state[layer]
        outputs = []
        for i in range(ROWS):
            entry = self.table[ROWS * layer + i]
            if entry is None:
                raise UnknownValue(f"decay entry of layer {layer} row {i} was never written")
            decay = entry & 0xFF
            scale = (entry >> 8) & 0xFF

            total = 0
            for j in range(ROWS):
                old = state[i][j]
                if self.eco and start:
                    decayed = 0
                elif old is None:
                    # With d = 0 the decayed term is zero for any old word,
                    # which is how a layer of unknown content is cleared.
                    decayed = 0 if decay == 0 else None
                else:
                    decayed = (old * decay + 64) >> 7
                product = (v[i] * k[j]) >> shift
                if decayed is None:
                    state[i][j] = None
                    total = None
                    continue
                new = saturate(decayed + product, 16)
                state[i][j] = new
                if total is not None:
                    total += new * q[j]

            if start:
                outputs.append(0)
                continue
            if total is None:
                raise UnknownValue(f"output of layer {layer} row {i} rests on unknown state")
            if saturate(total, 29) != total:
                raise OverflowError(f"o[{i}] = {total} exceeds 29 bits")
            outputs.append((total * scale + 64) >> 7)
        return outputs

    def tile(self, activations):
        partials = [[0] * 9 for row in range(8)]
        for step, word in enumerate(activations):
            low = self.weights[2 * step]
            high = self.weights[2 * step + 1]
            if low is None or high is None:
                raise UnknownValue(f"weights of reduction step {step} were never written")
            a = unpack(word, 8)
            w = unpack(low, 6) + unpack(high, 3)
            for p in range(8):
                for c in range(9):
                    partials[p][c] += a[p] * w[c]
        for row in partials:
            for value in row:
                if saturate(value, 24) != value:
                    raise OverflowError(f"partial {value} exceeds 24 bits")
        return partials


# INGRESS PACKETS

class Packet:
    def __init__(self, header, payload, cycles):
        self.header = header
        self.payload = payload  # None for a discarded kind
        self.cycles = cycles    # ingress cycles, padding included

    @property
    def kind(self):
        return self.header & 7


def payload_length(header):
    kind = header & 7
    if kind == TOKEN:
        return 3
    if kind == TILE:
        return 2 * (((header >> 16) & 0x7F) + 1)
    if kind in (WEIGHT, TABLE):
        return 2 * (((header >> 24) & 0xFF) + 1)
    return None


def split_packets(beats):
    position = 0

    def take():
        nonlocal position
        if position == len(beats):
            raise ValueError("ingress stream ends inside a packet")
        position += 1
        return beats[position - 1]

    while position < len(beats):
        start = position
        last, header = take()
        length = payload_length(header)

        # unknown kind
        if length is None:
            while not last:
                last, data = take()
            yield Packet(header, None, position - start)
            continue

        payload = []
        while not last and len(payload) < length:
            last, data = take()
            payload.append(data)

        # beats beyond the length
        while not last:
            last, data = take()

        padding = length - len(payload)
        payload += [0] * padding
        yield Packet(header, payload, position - start + padding)


def slice_of(payload, word, head):
    return (payload[2 * word + head // 4] >> (64 * (head % 4))) & MASK64


# TOP

class Engine:
    def __init__(self, eco=False):
        self.heads = [Head(eco) for head in range(HEADS)]
        self.registers = {REQUANT_ATT: 1, REQUANT_CONV: 1}
        self.results = []
        self.round = [None] * HEADS

    def write_register(self, address, data):
        if address in self.registers:
            self.registers[address] = data & 0x1FFFFF

    def receive(self, beats):
        for packet in split_packets(beats):
            if packet.payload is not None:
                self.execute(packet.header, packet.payload)

    def execute(self, header, payload):
        kind = header & 7
        if kind == TOKEN:
            self.token(header, payload)
            return
        if any(outputs is not None for outputs in self.round):
            raise ValueError("a TILE, WEIGHT or TABLE packet arrives inside a round")

        if kind == TILE:
            length = ((header >> 16) & 0x7F) + 1
            total = [[0] * 9 for row in range(8)]
            for head in range(HEADS):
                activations = [slice_of(payload, word, head) for word in range(length)]
                partials = self.heads[head].tile(activations)
                for p in range(8):
                    for c in range(9):
                        total[p][c] += partials[p][c]
            self.results.append(("tile", total))
            return

        address = (header >> 16) & 0xFF
        count = ((header >> 24) & 0xFF) + 1
        for head in range(HEADS):
            for word in range(count):
                data = slice_of(payload, word, head)
                if kind == WEIGHT:
                    self.heads[head].write_weight(address + word, data)
                else:
                    self.heads[head].write_table(address + word, data)

    def token(self, header, payload):
        mask = (header >> 8) & 0xFF
        layer = (header >> 16) & 7
        shift = (header >> 20) & 0xF
        start = (header >> 24) & 1
        q, k, v = (unpack(beat, 32) for beat in payload)
        for head in range(HEADS):
            if not (mask >> head) & 1:
                continue
            if self.round[head] is not None:
                raise ValueError(f"head {head} receives a second TOKEN before its round is complete")
            self.round[head] = self.heads[head].token_layer(q, k, v, layer, shift, start)
        if all(outputs is not None for outputs in self.round):
            self.results.append(("round", self.round))
            self.round = [None] * HEADS

    def egress(self):
        if any(outputs is not None for outputs in self.round):
            raise ValueError("the ingress stream ends inside a round")
        beats = []
        for kind, values in self.results:
            if kind == "round":
                register = self.registers[REQUANT_ATT]
                for position, head in enumerate(HEAD_ORDER):
                    data = pack([requantize(y, register) for y in values[head]])
                    beats.append((position == 7, data))
            else:
                register = self.registers[REQUANT_CONV]
                for group in range(3):
                    sums = [values[p][3 * group + m] for p in range(8) for m in range(3)]
                    data = pack([requantize(x, register) for x in sums])
                    beats.append((group == 2, data))
        return beats


# FILE FORMATS

def format_beat(beat):
    last, data = beat
    return f"{int(last):01x}{data & MASK256:064x}"


def parse_beat(line):
    line = line.strip()
    if len(line) != 65 or line[0] not in "01":
        raise ValueError(f"not a beat: {line!r}")
    return line[0] == "1", int(line[1:], 16)


def format_register_write(address, data):
    return f"{address & 0x3F:02x}{data & MASK32:08x}"
