"""Event-level reference model of the histogram and adaptive-power unit."""

import argparse
import copy
import json
import pathlib
import re
import sys
from dataclasses import dataclass, field

from . import correction


def _package_constant(name):
    source = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "hist_pkg.sv"
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, source.read_text())
    if match is None:
        raise RuntimeError("%s not found in %s" % (name, source))
    return int(match.group(1))


NUM_LEVELS = _package_constant("NUM_LEVELS")
NUM_CHANNELS = 4
NUM_PIXELS = 8
NUM_BINS = 512
NUM_RETURNS = 4
SHOTS_PER_SUBFRAME = 8
COUNT_MAX = 0xFFFF
SHOT_FIELD_MAX = 15

# readout end in clk_core cycles after the window closes
READOUT_MIN_CYCLES = 1024
READOUT_MAX_CYCLES = 1098

PKT_WRITE = 1
PKT_READ = 2
PKT_RESPONSE = 3
PKT_RESULT = 4
MAX_REQUEST_WORDS = 16
CHANNEL_WORDS = 5
DUMP_WORDS = NUM_BINS // 4

REG_ID = 0x0000
REG_WINDOW = 0x0001
REG_DEAD_BINS = 0x0002
REG_FRAME_LEN = 0x0003
REG_LOW_RATE = 0x0004
REG_DUMP = 0x0005
REG_PIXEL_MASK0 = 0x0008
REG_STATUS = 0x0010
REG_DROPPED_PACKETS = 0x0011
REG_BAD_PACKETS = 0x0012
REG_SUBFRAMES = 0x0013
REG_LEVELS = 0x0014
ID_VALUE = 0x48490001

# writable registers: address, name, reset, lowest, highest
WRITABLE = {
    REG_WINDOW: ("WINDOW", 1152, 1, 4095),
    REG_DEAD_BINS: ("DEAD_BINS", 4, 1, 8),
    REG_FRAME_LEN: ("FRAME_LEN", 1, 1, 4096),
    REG_LOW_RATE: ("LOW_RATE", 0x0100, 0, 0xFFFF),
    REG_DUMP: ("DUMP", 0, 0, 7),
}
for _channel in range(NUM_CHANNELS):
    WRITABLE[REG_PIXEL_MASK0 + _channel] = ("PIXEL_MASK%d" % _channel, 0xFF, 0, 0xFF)

REGISTER_NAMES = {name: address for address, (name, *_rest) in WRITABLE.items()}
REGISTER_NAMES.update({
    "ID": REG_ID,
    "STATUS": REG_STATUS,
    "DROPPED_PACKETS": REG_DROPPED_PACKETS,
    "BAD_PACKETS": REG_BAD_PACKETS,
    "SUBFRAMES": REG_SUBFRAMES,
    "LEVELS": REG_LEVELS,
})


class ModelError(Exception):
    pass


def clamp_register(address, data):
    _name, _reset, lowest, highest = WRITABLE[address]
    data &= 0xFFFFFFFF
    if address == REG_DUMP or address >= REG_PIXEL_MASK0:
        return data & highest
    return min(max(data, lowest), highest)


# correction and merge

def correct_channel(histograms, shots, pixels, dead_bins):
    levels = [correction.correct_level(histograms[level], shots[level], pixels, dead_bins)
              for level in range(NUM_LEVELS)]
    merged = []
    for bin_index in range(NUM_BINS):
        states, rates, weights = zip(*(level[bin_index] for level in levels))
        merged.append(correction.merge(list(states), list(rates), list(weights)))
    return levels, merged


# returns and power selection

@dataclass
class Return:
    bin: int
    rate: int
    sat: int
    level_sat: int

    def encode(self):
        return (self.rate
                | self.bin << 16
                | self.level_sat << 25
                | self.sat << 30
                | 1 << 31)


def find_returns(merged):
    kept = []
    for bin_index in range(NUM_BINS):
        left = merged[bin_index - 1][0] if bin_index > 0 else 0
        right = merged[bin_index + 1][0] if bin_index < NUM_BINS - 1 else 0
        rate, sat, level_sat = merged[bin_index]
        if not (left < rate >= right):
            continue
        position = len(kept)
        while position > 0 and rate > kept[position - 1].rate:
            position -= 1
        kept.insert(position, Return(bin_index, rate, sat, level_sat))
        del kept[NUM_RETURNS:]
    return kept


def mean_rate(merged):
    return sum(rate for rate, _sat, _level_sat in merged) >> 9


def select_level(current, returns, mean, low_rate):
    up = min(current + 1, NUM_LEVELS - 1)
    if not returns:
        return up
    strongest = returns[0]
    if strongest.level_sat >> current & 1:
        return max(current - 1, 0)
    if max(strongest.rate - mean, 0) < low_rate:
        return up
    return current


# state

@dataclass
class PartitionConfig:
    window: int = 1152
    dead_bins: int = 4
    frame_len: int = 1
    pixel_mask: list = field(default_factory=lambda: [0xFF] * NUM_CHANNELS)


@dataclass
class SubframeCounts:
    pixel_events: list = field(default_factory=lambda: [0] * NUM_PIXELS)
    dropped_events: int = 0
    dropped_shots: int = 0
    shots: list = field(default_factory=lambda: [0] * NUM_LEVELS)

    def drop_events(self, number):
        self.dropped_events = min(self.dropped_events + number, COUNT_MAX)

    def drop_shot(self):
        self.dropped_shots = min(self.dropped_shots + 1, SHOT_FIELD_MAX)


@dataclass
class ChannelState:
    histograms: list = field(default_factory=lambda: [[0] * NUM_BINS for _ in range(NUM_LEVELS)])
    fired: list = field(default_factory=lambda: [0] * NUM_LEVELS)
    counts: SubframeCounts = field(default_factory=SubframeCounts)

    def clear_frame(self):
        self.histograms = [[0] * NUM_BINS for _ in range(NUM_LEVELS)]
        self.fired = [0] * NUM_LEVELS


@dataclass
class Readout:
    sequence: int
    frame_last: bool
    dump_channel: object
    shots: list
    pixels: list
    levels: list
    merged: list
    returns: list
    mean: list
    level_current: list
    level_next: list
    level_sat_any: list
    counts: list
    words: list


@dataclass
class Event:
    channel: int
    ts: int
    pixel: int
    count: int = 1
    cycle: object = None

    @classmethod
    def parse(cls, item):
        if isinstance(item, Event):
            return item
        if isinstance(item, dict):
            return cls(item["channel"], item["ts"], item["pixel"], item.get("count", 1), item.get("cycle"))
        return cls(*item)

    def check(self):
        if not 0 <= self.channel < NUM_CHANNELS:
            raise ModelError("event channel %d out of range" % self.channel)
        if not 0 <= self.ts < 4096:
            raise ModelError("event timestamp %d out of range" % self.ts)
        if not 0 <= self.pixel < NUM_PIXELS:
            raise ModelError("event pixel %d out of range" % self.pixel)
        if self.count < 0:
            raise ModelError("negative event count")


class HistogramUnit:

    def __init__(self):
        self.packets = []
        self.commands = []
        self.readouts = []
        self.refused = []
        self.dropped_packets = 0
        self.bad_packets = 0
        self.outbound_stalled = False
        self.in_flight = None
        self.waiting_responses = []
        self.waiting_results = []
        self.inbound_words = []
        self.discarding = False
        self._core_reset()

    def _core_reset(self):
        self.registers = {address: entry[1] for address, entry in WRITABLE.items()}
        self.pending = self._partition_set()
        self.active = copy.deepcopy(self.pending)
        self.channels = [ChannelState() for _ in range(NUM_CHANNELS)]
        self.levels = [0] * NUM_CHANNELS
        self.subframes = 0
        self.dropped_packets = 0
        self.bad_packets = 0
        self.shot_in_subframe = 0
        self.subframe_in_frame = 0
        self.last_time = None
        self.last_shot_time = None
        self.last_window = 0
        self.readout_close = None
        self.waiting_results = []

    def _partition_set(self):
        return PartitionConfig(
            window=self.registers[REG_WINDOW],
            dead_bins=self.registers[REG_DEAD_BINS],
            frame_len=self.registers[REG_FRAME_LEN],
            pixel_mask=[self.registers[REG_PIXEL_MASK0 + channel] for channel in range(NUM_CHANNELS)],
        )

    # registers

    def write_registers(self, writes):
        for address, data in writes:
            if address in WRITABLE:
                self.registers[address] = clamp_register(address, data)
        self.pending = self._partition_set()

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address in WRITABLE:
            return self.registers[address]
        if address == REG_STATUS:
            return 0
        if address == REG_DROPPED_PACKETS:
            return self.dropped_packets
        if address == REG_BAD_PACKETS:
            return self.bad_packets
        if address == REG_SUBFRAMES:
            return self.subframes & 0xFFFF
        if address == REG_LEVELS:
            return sum(level << 3 * channel for channel, level in enumerate(self.levels))
        return 0

    # inbound stream

    def inbound(self, word, last):
        if self.discarding:
            if last:
                self.discarding = False
                self.bad_packets = min(self.bad_packets + 1, COUNT_MAX)
            return
        self.inbound_words.append(word & (1 << 64) - 1)
        if last:
            words, self.inbound_words = self.inbound_words, []
            self._parse(words)

    def send_packet(self, words):
        for index, word in enumerate(words):
            self.inbound(word, index == len(words) - 1)

    def _parse(self, words):
        header = words[0]
        kind = header >> 60
        length = header >> 52 & 0xFF
        tag = header & 0xFFFF
        body = words[1:]
        if kind not in (PKT_WRITE, PKT_READ) or not 1 <= length <= MAX_REQUEST_WORDS or len(body) != length:
            self.bad_packets = min(self.bad_packets + 1, COUNT_MAX)
            return
        if kind == PKT_WRITE:
            self.write_registers([(word >> 32 & 0xFFFF, word & 0xFFFFFFFF) for word in body])
            return
        response = [PKT_RESPONSE << 60 | length << 52 | tag]
        for word in body:
            address = word >> 32 & 0xFFFF
            response.append(address << 32 | self.read_register(address))
        self._emit("response", response)

    # outbound stream

    def _emit(self, kind, words):
        if not self.outbound_stalled:
            self.packets.append((kind, words))
            return
        if self.in_flight is None:
            self.in_flight = (kind, words)
        elif kind == "response":
            self.waiting_responses.append((kind, words))
        else:
            buffers = len(self.waiting_results) + (self.in_flight[0] == "result")
            if buffers >= 2:
                self.dropped_packets = min(self.dropped_packets + 1, COUNT_MAX)
                return
            self.waiting_results.append((kind, words))

    def stall(self):
        self.outbound_stalled = True

    def drain(self):
        self.outbound_stalled = False
        if self.in_flight is not None:
            self.packets.append(self.in_flight)
            self.in_flight = None
        self.packets.extend(self.waiting_responses)
        self.waiting_responses = []
        self.packets.extend(self.waiting_results)
        self.waiting_results = []

    # shots and events

    def _shot_time(self, time):
        earliest = 0
        if self.last_shot_time is not None:
            earliest = self.last_shot_time + self.last_window + 1
        if self.readout_close is not None:
            earliest = max(earliest, self.readout_close + READOUT_MAX_CYCLES)
        if time is None:
            return max(earliest, self.last_time + 1) if self.last_time is not None else earliest
        if self.last_time is not None and time <= self.last_time:
            raise ModelError("shot time %d not after the previous shot" % time)
        return time

    def _refusal(self, time):
        if self.last_shot_time is not None and time <= self.last_shot_time + self.last_window:
            return "window"
        if self.readout_close is not None:
            since = time - self.readout_close
            if since <= READOUT_MIN_CYCLES:
                return "readout"
            if since < READOUT_MAX_CYCLES:
                raise ModelError("shot %d cycles after the window closed falls where the readout end is not specified" % since)
        return None

    def stray(self, events):
        for item in events:
            event = Event.parse(item)
            event.check()
            self.channels[event.channel].counts.drop_events(event.count)

    def shot(self, levels, events=(), time=None):
        if len(levels) != NUM_CHANNELS or not all(0 <= level < 8 for level in levels):
            raise ModelError("a shot needs one 3-bit level per channel")
        events = [Event.parse(item) for item in events]
        for event in events:
            event.check()
        time = self._shot_time(time)
        reason = self._refusal(time)
        self.last_time = time
        if reason is not None:
            self.refused.append((time, reason))
            for channel in self.channels:
                channel.counts.drop_shot()
            self.stray(events)
            return False

        if self.shot_in_subframe == 0 and self.subframe_in_frame == 0:
            self.active = copy.deepcopy(self.pending)
        window = self.active.window
        self.last_shot_time = time
        self.last_window = window

        late = []
        in_window = [0] * NUM_CHANNELS
        for event in events:
            if event.cycle is not None and not 1 <= event.cycle <= window:
                late.append(event)
                continue
            in_window[event.channel] += event.count
        if max(in_window) > window:
            raise ModelError("more events on one channel than cycles in the window")

        for number, channel in enumerate(self.channels):
            level = levels[number]
            if level < NUM_LEVELS:
                channel.fired[level] = min(channel.fired[level] + 1, COUNT_MAX)
                channel.counts.shots[level] += 1
            else:
                channel.counts.drop_shot()
        for event in events:
            if event.cycle is not None and not 1 <= event.cycle <= window:
                continue
            channel = self.channels[event.channel]
            level = levels[event.channel]
            if level >= NUM_LEVELS or not self.active.pixel_mask[event.channel] >> event.pixel & 1:
                channel.counts.drop_events(event.count)
                continue
            histogram = channel.histograms[level]
            histogram[event.ts >> 3] = min(histogram[event.ts >> 3] + event.count, COUNT_MAX)
            channel.counts.pixel_events[event.pixel] = min(
                channel.counts.pixel_events[event.pixel] + event.count, COUNT_MAX)

        self.shot_in_subframe += 1
        if self.shot_in_subframe == SHOTS_PER_SUBFRAME:
            self._readout(time + window)
        self.stray(late)
        return True

    # readout

    def _readout(self, close):
        dump = self.registers[REG_DUMP]
        dump_channel = dump >> 1 & 3 if dump & 1 else None
        low_rate = self.registers[REG_LOW_RATE]
        frame_last = self.subframe_in_frame == self.active.frame_len - 1
        sequence = self.subframes & 0xFFFF

        shots = []
        pixels = []
        levels_all = []
        merged_all = []
        returns_all = []
        means = []
        level_next = []
        level_sat_any = []
        counts = []
        for number, channel in enumerate(self.channels):
            latched_shots = list(channel.fired)
            latched_pixels = bin(self.active.pixel_mask[number]).count("1")
            corrected, merged = correct_channel(
                channel.histograms, latched_shots, latched_pixels, self.active.dead_bins)
            returns = find_returns(merged)
            mean = mean_rate(merged)
            shots.append(latched_shots)
            pixels.append(latched_pixels)
            levels_all.append(corrected)
            merged_all.append(merged)
            returns_all.append(returns)
            means.append(mean)
            level_next.append(select_level(self.levels[number], returns, mean, low_rate))
            any_sat = 0
            for _rate, _sat, level_sat in merged:
                any_sat |= level_sat
            level_sat_any.append(any_sat)
            counts.append(channel.counts)
            channel.counts = SubframeCounts()

        readout = Readout(
            sequence=sequence,
            frame_last=frame_last,
            dump_channel=dump_channel,
            shots=shots,
            pixels=pixels,
            levels=levels_all,
            merged=merged_all,
            returns=returns_all,
            mean=means,
            level_current=list(self.levels),
            level_next=level_next,
            level_sat_any=level_sat_any,
            counts=counts,
            words=[],
        )
        readout.words = encode_result(readout)
        self.readouts.append(readout)
        self.levels = list(level_next)
        self.commands.append(list(level_next))
        self.subframes = (self.subframes + 1) & 0xFFFF
        self._emit("result", readout.words)

        if frame_last:
            for channel in self.channels:
                channel.clear_frame()
            self.subframe_in_frame = 0
        else:
            self.subframe_in_frame += 1
        self.shot_in_subframe = 0
        self.readout_close = close

    # resets

    def core_reset(self):
        if self.in_flight is not None:
            raise ModelError("core reset with an outbound packet in flight is not modelled")
        if self.inbound_words:
            self.inbound_words = []
            self.discarding = True
        self._core_reset()

    def fab_reset(self):
        self.inbound_words = []
        self.discarding = False
        if self.in_flight is not None:
            if self.in_flight[0] == "result":
                self.dropped_packets = min(self.dropped_packets + 1, COUNT_MAX)
            self.in_flight = None
            if self.waiting_responses:
                self.in_flight = self.waiting_responses.pop(0)
            elif self.waiting_results:
                self.in_flight = self.waiting_results.pop(0)


# packet words

def encode_result(readout):
    dump = readout.dump_channel is not None
    length = CHANNEL_WORDS * NUM_CHANNELS + (DUMP_WORDS if dump else 0)
    header = (PKT_RESULT << 60
              | length << 52
              | int(readout.frame_last) << 51
              | int(dump) << 50
              | (readout.dump_channel or 0) << 48
              | readout.sequence << 16)
    words = [header]
    if dump:
        rates = [rate for rate, _sat, _level_sat in readout.merged[readout.dump_channel]]
        for index in range(DUMP_WORDS):
            words.append(sum(rates[4 * index + lane] << 16 * lane for lane in range(4)))
    for channel in range(NUM_CHANNELS):
        encoded = [item.encode() for item in readout.returns[channel]]
        encoded += [0] * (NUM_RETURNS - len(encoded))
        counts = readout.counts[channel]
        words.append(encoded[0] | encoded[1] << 32)
        words.append(encoded[2] | encoded[3] << 32)
        words.append(sum(counts.pixel_events[lane] << 16 * lane for lane in range(4)))
        words.append(sum(counts.pixel_events[4 + lane] << 16 * lane for lane in range(4)))
        status = counts.dropped_events
        for level in range(NUM_LEVELS):
            status |= counts.shots[level] << 16 + 4 * level
        status |= readout.level_current[channel] << 36
        status |= readout.level_next[channel] << 39
        status |= readout.level_sat_any[channel] << 42
        status |= counts.dropped_shots << 47
        words.append(status)
    return words


def write_packet(writes, tag=0):
    words = [PKT_WRITE << 60 | len(writes) << 52 | tag]
    words += [(address & 0xFFFF) << 32 | (data & 0xFFFFFFFF) for address, data in writes]
    return words


def read_packet(addresses, tag=0):
    return [PKT_READ << 60 | len(addresses) << 52 | tag] + [(address & 0xFFFF) << 32 for address in addresses]


# scenarios

def register_address(value):
    if isinstance(value, str):
        if value in REGISTER_NAMES:
            return REGISTER_NAMES[value]
        return int(value, 0)
    return value


def _word(value):
    return int(value, 0) if isinstance(value, str) else value


def run_scenario(scenario):
    unit = HistogramUnit()
    for step in scenario.get("steps", []):
        if "write" in step:
            writes = [(register_address(address), _word(data)) for address, data in step["write"]]
            unit.send_packet(write_packet(writes, step.get("tag", 0)))
        elif "read" in step:
            unit.send_packet(read_packet([register_address(address) for address in step["read"]], step.get("tag", 0)))
        elif "inbound" in step:
            for word, last in step["inbound"]:
                unit.inbound(_word(word), bool(last))
        elif "shot" in step:
            shot = step["shot"]
            for index in range(shot.get("repeat", 1)):
                unit.shot(shot["levels"], shot.get("events", []), shot.get("time") if index == 0 else None)
        elif "stray" in step:
            unit.stray(step["stray"])
        elif "outbound" in step:
            if step["outbound"] == "stall":
                unit.stall()
            elif step["outbound"] == "drain":
                unit.drain()
            else:
                raise ModelError("outbound step must be stall or drain")
        elif "reset" in step:
            if step["reset"] == "core":
                unit.core_reset()
            elif step["reset"] == "fab":
                unit.fab_reset()
            else:
                raise ModelError("reset step must be core or fab")
        else:
            raise ModelError("unknown step %r" % step)
    return unit


SCENARIO_HELP = """\
The scenario is a JSON object with a list "steps", run in order from reset
(after the clearing sweep). Each step is one of:

  {"write": [[ADDRESS, DATA], ...], "tag": T}   one write packet
  {"read": [ADDRESS, ...], "tag": T}            one read packet
  {"inbound": [[WORD, TLAST], ...]}             raw inbound words
  {"shot": {"levels": [L0, L1, L2, L3],
            "events": [[CH, TS, PIX, COUNT, CYCLE], ...],
            "time": T, "repeat": R}}            a shot_start pulse
  {"stray": [[CH, TS, PIX, COUNT], ...]}        events outside every window
  {"outbound": "stall" | "drain"}               m_axis_tready held low or released
  {"reset": "core" | "fab"}

Addresses may be register names (WINDOW, PIXEL_MASK2, ...). Numbers may be
strings such as "0x1f". COUNT (default 1) repeats an event and CYCLE
(optional) is its clk_core cycle after the shot, where 1 to WINDOW is in the
window. Without "time" a shot comes at the earliest cycle that accepts it,
and "time" of a repeated shot applies to its first copy.
The output lists every outbound packet in order, one 64-bit word per line.
"""


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m model.histogram_model",
        description="Expected outbound packets of the histogram unit for a scenario.",
        epilog=SCENARIO_HELP,
        formatter_class=argparse.RawDescriptionHelpFormatter,
    )
    parser.add_argument("scenario", help="scenario file (JSON), - for standard input")
    parser.add_argument("--separate", action="store_true", help="blank line between packets")
    parser.add_argument("--commands", metavar="FILE", help="write each ecmd_level in hex, one per line")
    parser.add_argument("--registers", metavar="FILE", help="write the final register values")
    arguments = parser.parse_args(argv)

    text = sys.stdin.read() if arguments.scenario == "-" else pathlib.Path(arguments.scenario).read_text()
    try:
        unit = run_scenario(json.loads(text))
    except ModelError as error:
        parser.exit(1, "error: %s\n" % error)

    for index, (_kind, words) in enumerate(unit.packets):
        if arguments.separate and index:
            print()
        for word in words:
            print("%016x" % word)
    if arguments.commands:
        lines = ["%03x" % sum(level << 3 * channel for channel, level in enumerate(levels))
                 for levels in unit.commands]
        pathlib.Path(arguments.commands).write_text("".join(line + "\n" for line in lines))
    if arguments.registers:
        names = sorted(REGISTER_NAMES.items(), key=lambda item: item[1])
        lines = ["%04x %08x %s" % (address, unit.read_register(address), name) for name, address in names]
        pathlib.Path(arguments.registers).write_text("".join(line + "\n" for line in lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
