"""PTU reference model"""

from dataclasses import dataclass, field

KIND_PTE = 0
KIND_RANGE = 1
KIND_FENCE = 2
KIND_INVALID = 3

TAGS = 128
RANGE_LIMIT = 128
MERGE_LIMIT = 1 << 24
MESSAGE_NUMBERS = 32
ALL_CLIENTS = (1 << 24) - 1
BRESP_OKAY = 0


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# Command beat encoders for tests and benches

def pte_beat(tag, address, value, reserved=0):
    return (KIND_PTE << 126) | (reserved << 120) | (tag << 113) \
        | ((address >> 3) << 64) | value


def range_beat(tag, first_page, pages, reserved=0):
    return (KIND_RANGE << 126) | (reserved << 120) | (tag << 113) \
        | ((pages - 1) << 41) | first_page


def fence_beat(tag, fence_id, reserved=0):
    return (KIND_FENCE << 126) | (reserved << 120) | (tag << 113) | fence_id


@dataclass(frozen=True)
class Write:
    address: int
    strobe: int
    data: int


@dataclass(frozen=True)
class Message:
    first_page: int
    count_minus_one: int
    tag: int
    end_of_epoch: bool
    invalidate_all: bool
    marker: bool
    number: int

    def encode(self):
        return self.first_page | (self.count_minus_one << 41) | (self.tag << 65) \
            | (int(self.end_of_epoch) << 72) | (int(self.invalidate_all) << 73) \
            | (int(self.marker) << 74) | (self.number << 75)


@dataclass(frozen=True)
class Completion:
    fence_id: int
    tag: int
    invalidate_all: bool
    write_error: bool
    command_error: bool
    partial: bool

    def encode(self):
        return self.fence_id | (self.tag << 21) | (int(self.invalidate_all) << 28) \
            | (int(self.write_error) << 29) | (int(self.command_error) << 30) \
            | (int(self.partial) << 31)


@dataclass
class Result:
    writes: list = field(default_factory=list)
    messages: dict = field(default_factory=dict)
    completions: list = field(default_factory=list)
    error_write: bool = False
    error_command: bool = False
    error_overflow: bool = False


@dataclass
class Batch:
    tag: int
    ranges: list = field(default_factory=list)
    writes: int = 0
    overflow: bool = False
    command_error: bool = False


def reserved_nonzero(beat, kind):
    if kind == KIND_INVALID:
        return False
    if bits(beat, 125, 120):
        return True
    if kind == KIND_RANGE:
        return bits(beat, 112, 57) != 0
    if kind == KIND_FENCE:
        return bits(beat, 112, 21) != 0
    return False


def coalesce(ranges):
    """Merge ranges, given as (first, last) pages, against the open range only."""
    merged = []
    open_range = None
    for first, last in ranges:
        if open_range is None:
            open_range = (first, last)
            continue
        open_first, open_last = open_range
        touches = first <= open_last + 1 and last + 1 >= open_first
        low = min(first, open_first)
        high = max(last, open_last)
        if touches and high - low + 1 <= MERGE_LIMIT:
            open_range = (low, high)
        else:
            merged.append(open_range)
            open_range = (first, last)
    if open_range is not None:
        merged.append(open_range)
    return merged


def epoch_messages(batch):
    if batch.overflow:
        return [Message(0, 0, batch.tag, True, True, False, 0)]
    if not batch.ranges:
        return [Message(0, 0, batch.tag, True, False, True, 0)]

    merged = coalesce(batch.ranges)
    messages = []
    for number, (first, last) in enumerate(merged):
        messages.append(Message(first, last - first, batch.tag,
                                number == len(merged) - 1, False, False,
                                number % MESSAGE_NUMBERS))
    return messages


def run(beats, client_mask=ALL_CLIENTS, responses=()):
    """Expected port traffic for a command stream after a core reset.

    responses holds the B response of each write in issue order. Writes
    beyond its end are never answered, so their epoch and every later one
    stay in flight.
    """
    result = Result()
    clients = [c for c in range(24) if (client_mask >> c) & 1]
    for c in clients:
        result.messages[c] = []

    batch = Batch(tag=0)
    epochs = []

    # Split the stream into batches and writes
    for beat in beats:
        kind = bits(beat, 127, 126)
        if kind == KIND_INVALID or bits(beat, 119, 113) != batch.tag \
                or reserved_nonzero(beat, kind):
            batch.command_error = True
            result.error_command = True

        if kind == KIND_PTE:
            value = bits(beat, 63, 0)
            address = bits(beat, 112, 64) << 3
            lane = bits(address, 4, 3)
            data = value | (value << 64) | (value << 128) | (value << 192)
            result.writes.append(Write(address & ~0x1F, 0xFF << (8 * lane), data))
            batch.writes += 1
        elif kind == KIND_RANGE:
            if batch.overflow:
                continue
            if len(batch.ranges) == RANGE_LIMIT:
                batch.overflow = True
                batch.ranges = []
                result.error_overflow = True
                continue
            first = bits(beat, 40, 0)
            batch.ranges.append((first, first + bits(beat, 56, 41)))
        elif kind == KIND_FENCE:
            epochs.append((batch, bits(beat, 20, 0)))
            batch = Batch(tag=(batch.tag + 1) % TAGS)

    # Walk the epochs in order against the write responses
    answered = list(responses)[:len(result.writes)]
    result.error_write = any(status != BRESP_OKAY for status in answered)
    issued = 0
    partial = client_mask != ALL_CLIENTS
    for epoch, fence_id in epochs:
        statuses = answered[issued:issued + epoch.writes]
        issued += epoch.writes
        if len(statuses) < epoch.writes:
            break
        write_error = any(status != BRESP_OKAY for status in statuses)

        for message in epoch_messages(epoch):
            for c in clients:
                result.messages[c].append(message)

        result.completions.append(Completion(fence_id, epoch.tag, epoch.overflow,
                                             write_error, epoch.command_error,
                                             partial))
    return result
