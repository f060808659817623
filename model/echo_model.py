import argparse
import sys
from collections import deque
from dataclasses import dataclass
from pathlib import Path

FRAME_CYCLES = 16
TAPS = 16
LOAD_PASSES = 18
WINDOW_SAMPLES = 4096
LAG_BLOCKS = 32
BLOCK_LAGS = 128
GAIN_BLOCK_FRAMES = 128
GAIN_SPAN_BLOCKS = 32
OFFSET_MIN = 3
OFFSET_MAX = 4078
PHASE_RANGE = 1 << 24
MAX_CLUSTERS = 8

# a write or command is applied at the first frame start after its time plus this many cycles
CORE_LATENCY = 64

# a write that must take effect in a known frame arrives within these cycles after its time
ARRIVAL_FIRST = 6
ARRIVAL_LAST = 11

# busy and done times, used only for status, which polls must cover; they lie a little after
# the bounds of the Interface specification
SEARCH_DONE_CYCLES = 160
PLACER_PASS_CYCLES = 2053
PLACER_START_CYCLES = 16

ID_VALUE = 0x454301

ID = 0x000
STATUS = 0x004
COMMAND = 0x008
SEARCH_LENGTH = 0x00C
STEP = 0x010
EPSILON = 0x014
PNLMS_THRESHOLD = 0x018
TRACK_CONTROL = 0x01C
PLACER_THRESHOLD = 0x020
WINDOW_BASE = 0x024
PHASE = 0x028
FRAME_COUNT = 0x02C
READ_ADDRESS = 0x030
READ_DATA = 0x034
CLUSTER_CONFIG = 0x040
PLACER_RESULT = 0x060

SEARCH_BUSY = 1 << 0
SEARCH_DONE = 1 << 1
PLACER_BUSY = 1 << 2
PLACER_DONE = 1 << 3
FRAME_ACTIVE = 1 << 4
REF_UNDERFLOW = 1 << 8
RX_RESTART = 1 << 9
RX_OVERRUN = 1 << 10
START_IGNORED = 1 << 11
OFFSET_CLAMPED = 1 << 12
STICKY_BITS = REF_UNDERFLOW | RX_RESTART | RX_OVERRUN | START_IGNORED | OFFSET_CLAMPED

RESET_REGISTERS = {
    SEARCH_LENGTH: 3,
    STEP: 0,
    EPSILON: 1,
    PNLMS_THRESHOLD: 4096,
    TRACK_CONTROL: 0,
    PLACER_THRESHOLD: 1,
    READ_ADDRESS: 0,
}


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    limit = 1 << (bits - 1)
    if value >= limit:
        return limit - 1
    if value < -limit:
        return -limit
    return value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def unpack(word):
    return signed(word >> 12, 12), signed(word, 12)


def pack(sample):
    return ((sample[0] & 0xFFF) << 12) | (sample[1] & 0xFFF)


def catmull_rom(h0, h1, h2, h3, mu):
    a3 = -h0 + 3 * h1 - 3 * h2 + h3
    a2 = 2 * h0 - 5 * h1 + 4 * h2 - h3
    a1 = h2 - h0
    a0 = 2 * h1
    t3 = (a3 * mu) >> 8
    t2 = ((t3 + a2) * mu) >> 8
    t1 = ((t2 + a1) * mu) >> 8
    return saturate((t1 + a0 + 1) >> 1, 12)


def normalization_gain(power_bound, step, epsilon):
    denominator = max(1, power_bound + epsilon)
    exponent = denominator.bit_length() - 1
    fraction = ((denominator * 16) >> exponent) & 15
    reciprocal = 65536 // (16 + fraction)
    return min(65535, (step * reciprocal * 2) >> exponent)


@dataclass(frozen=True)
class Frame:
    index: int
    start: int
    length: int
    sample: int | None
    realignment: str | None

    @property
    def cut(self):
        return self.length < FRAME_CYCLES


def sample_frames(rx_cycles):
    # slot 0 is the cycle after the port samples rx_valid
    if not rx_cycles:
        return
    index = 0
    start = rx_cycles[0] + 1
    sample = 0
    realignment = None
    following = 1
    while True:
        arrival = rx_cycles[following] + 1 if following < len(rx_cycles) else None
        if arrival is None or arrival > start + FRAME_CYCLES:
            yield Frame(index, start, FRAME_CYCLES, sample, realignment)
            start += FRAME_CYCLES
            sample = None
            realignment = None
        else:
            if arrival <= start:
                raise ModelError(f"receive cycles are not increasing at sample {following}")
            length = arrival - start
            yield Frame(index, start, length, sample, realignment)
            if length == FRAME_CYCLES:
                realignment = None
            else:
                realignment = "overrun" if sample is not None else "restart"
            start = arrival
            sample = following
            following += 1
        index += 1


class Window:
    def __init__(self):
        self.samples = []

    def write(self, frame_index, sample):
        if frame_index != len(self.samples):
            raise ModelError("window written out of order")
        self.samples.append(sample)

    def read(self, index):
        if index < 0:
            return (0, 0)
        if index < len(self.samples) - WINDOW_SAMPLES:
            raise ModelError(f"window sample {index} has been overwritten")
        return self.samples[index]


class Interpolator:
    def __init__(self, reference):
        self.reference = reference
        self.position = 0
        self.history = [(0, 0)] * 4

    def take(self, count):
        empty = 0
        for _ in range(count):
            if self.position >= len(self.reference):
                empty += 1
                continue
            self.history = self.history[1:] + [unpack(self.reference[self.position])]
            self.position += 1
        return empty

    def next_sample(self, mu):
        h0, h1, h2, h3 = self.history
        return (catmull_rom(h0[0], h1[0], h2[0], h3[0], mu),
                catmull_rom(h0[1], h1[1], h2[1], h3[1], mu))


class PowerEstimate:
    def __init__(self):
        self.powers = deque([0] * TAPS, maxlen=TAPS)
        self.energy = 0
        self.running = 0
        self.completed = deque(maxlen=GAIN_SPAN_BLOCKS)

    def update(self, frame_index, sample):
        if frame_index % GAIN_BLOCK_FRAMES == 0 and frame_index > 0:
            self.completed.append(self.running)
            self.running = 0
        power = min(65535, (sample[0] * sample[0] + sample[1] * sample[1]) // 128)
        self.energy += power - self.powers[0]
        self.powers.append(power)
        self.running = max(self.running, self.energy)

    def bound(self):
        return max(self.running, max(self.completed, default=0))


class TapCluster:
    def __init__(self, index):
        self.index = index
        self.enabled = False
        self.offset = OFFSET_MIN
        self.taps_i = [0] * TAPS
        self.taps_q = [0] * TAPS
        self.loading = 0
        self.behind = False
        self.reload_pending = False
        self.reloads = 0
        self.estimates = {}
        self.passes = {}

    def reconfigure(self, enabled, offset):
        if enabled == self.enabled and offset == self.offset:
            return
        self.enabled = enabled
        self.offset = offset
        self.behind = False
        self.reload_pending = False
        if enabled:
            self.taps_i = [0] * TAPS
            self.taps_q = [0] * TAPS
            self.loading = LOAD_PASSES

    def feed_reads(self, frame):
        # slot c+1 reads the feed sample and slot c+7 the second one when a cut frame left the
        # cluster a sample behind; a second miss reloads the delay line from the next frame on
        if self.reload_pending:
            self.reload_pending = False
            self.loading = LOAD_PASSES
        if not self.enabled:
            return
        if self.behind:
            self.behind = False
            if frame.length <= self.index + 7:
                self.reload_pending = True
                self.reloads += 1
        elif frame.length <= self.index + 1:
            self.behind = True

    def tap_value(self, tap, part):
        return (self.taps_q if part else self.taps_i)[tap]

    def early_late(self):
        early = late = 0
        for k in range(TAPS):
            magnitude = abs(self.taps_i[k] >> 8) + abs(self.taps_q[k] >> 8)
            if k < TAPS // 2:
                early += magnitude
            else:
                late += magnitude
        return early, late

    def skip_pass(self, pass_index):
        self.estimates[pass_index + 2] = None
        self.passes[pass_index] = (False, 0, 0)

    def run_pass(self, pass_index, window, error, gain, threshold, update):
        if not self.enabled or self.loading:
            if self.enabled:
                self.loading -= 1
            self.estimates[pass_index + 2] = (0, 0)
            self.passes[pass_index] = (False, 0, 0)
            return
        update_base = pass_index - self.offset
        mac_base = pass_index + 2 - self.offset
        taps_i = self.taps_i
        taps_q = self.taps_q
        sum_i = sum_q = 0
        for k in range(TAPS - 1, -1, -1):
            if update:
                self.update_lane(k, window.read(update_base - k), error, gain, threshold)
            wm_i = taps_i[k] >> 8
            wm_q = taps_q[k] >> 8
            x_i, x_q = window.read(mac_base - k)
            sum_i += wm_i * x_i - wm_q * x_q
            sum_q += wm_i * x_q + wm_q * x_i
        self.estimates[pass_index + 2] = (saturate(sum_i >> 12, 16), saturate(sum_q >> 12, 16))
        self.passes[pass_index] = (True, *self.early_late()) if update else (False, 0, 0)

    def update_lane(self, k, sample, error, gain, threshold):
        wm_i = abs(self.taps_i[k] >> 8)
        wm_q = abs(self.taps_q[k] >> 8)
        magnitude = max(wm_i, wm_q) + min(wm_i, wm_q) // 2
        shift = 2 if magnitude >= 2 * threshold else 1 if magnitude >= threshold else 0
        e_i, e_q = error
        x_i, x_q = sample
        u_i = saturate((e_i * x_i + e_q * x_q) >> 8, 16)
        u_q = saturate((e_q * x_i - e_i * x_q) >> 8, 16)
        self.taps_i[k] = saturate(self.taps_i[k] + ((u_i * gain << shift) >> 8), 24)
        self.taps_q[k] = saturate(self.taps_q[k] + ((u_q * gain << shift) >> 8), 24)

    def take_estimate(self, sample_index):
        return self.estimates.pop(sample_index, (0, 0))

    def forget(self, pass_index):
        self.passes.pop(pass_index, None)


class CorrelationSearch:
    def __init__(self):
        self.busy_from = None
        self.done_at = None
        self.changes = []
        self.first_frame = None
        self.length = 3
        self.block = 0
        self.count = 0
        self.acc_i = [0] * BLOCK_LAGS
        self.acc_q = [0] * BLOCK_LAGS
        self.energy_map = [None] * WINDOW_SAMPLES
        self.completed_blocks = []
        self.discards = []
        self.discards_on_last = []

    def busy(self, cycle):
        return self.busy_from is not None and self.busy_from <= cycle and (
            self.done_at is None or cycle < self.done_at)

    def done(self, cycle):
        return self.done_at is not None and cycle >= self.done_at

    def start(self, frame, length):
        self.busy_from = frame.start
        self.done_at = None
        self.first_frame = frame.index + 2
        self.length = length
        self.block = 0
        self.clear_block()
        self.completed_blocks = []

    def start_before_frame_zero(self, cycle, length):
        self.busy_from = cycle
        self.done_at = None
        self.first_frame = 0
        self.length = length
        self.block = 0
        self.clear_block()
        self.completed_blocks = []

    def clear_block(self):
        self.count = 0
        self.acc_i = [0] * BLOCK_LAGS
        self.acc_q = [0] * BLOCK_LAGS

    def integrating(self, frame):
        return (self.busy_from is not None and self.done_at is None and self.block < LAG_BLOCKS
                and frame.index >= self.first_frame)

    def frame(self, frame, residual, window):
        if not self.integrating(frame):
            return
        if frame.realignment and self.count:
            self.discards.append((self.block, frame.index))
            self.clear_block()
        if residual is None:
            return
        r_i, r_q = residual
        base = self.block * BLOCK_LAGS
        acc_i = self.acc_i
        acc_q = self.acc_q
        for lag in range(BLOCK_LAGS):
            x_i, x_q = window.read(frame.index - base - lag)
            acc_i[lag] += (r_i * x_i + r_q * x_q) >> 9
            acc_q[lag] += (r_q * x_i - r_i * x_q) >> 9
        self.count += 1
        if self.count < 1 << self.length:
            return
        if frame.cut:
            # the realignment in the next frame discards a block whose last frame is cut
            self.discards_on_last.append((self.block, frame.index))
            self.clear_block()
            return
        for lag in range(BLOCK_LAGS):
            a_i = acc_i[lag] >> self.length
            a_q = acc_q[lag] >> self.length
            self.energy_map[base + lag] = min(65535, (a_i * a_i + a_q * a_q) // 8192)
        self.completed_blocks.append((self.block, frame.index))
        self.block += 1
        self.clear_block()
        if self.block == LAG_BLOCKS:
            self.done_at = frame.start + SEARCH_DONE_CYCLES
            self.changes.append((self.done_at, self.done_at, False))

    def map_word(self, index):
        low = self.energy_map[2 * index]
        high = self.energy_map[2 * index + 1]
        if low is None or high is None:
            raise ModelError(f"map word {index} read before a search wrote it")
        return low | high << 16


class ClusterPlacer:
    def __init__(self, num_clusters):
        self.num_clusters = num_clusters
        self.busy_from = None
        self.done_at = None
        self.changes = []
        self.results = [0] * num_clusters
        self.pending = None

    def busy(self, cycle):
        return self.busy_from is not None and self.busy_from <= cycle and cycle < self.done_at

    def done(self, cycle):
        return self.done_at is not None and cycle >= self.done_at

    def start(self, cycle, energy_map, threshold):
        if any(energy is None for energy in energy_map):
            raise ModelError("placer started on a map that no search has completed")
        self.pending = self.place(energy_map, threshold)
        # the placer stops after the pass that finds the first invalid result
        valid = sum(1 for word in self.pending if word & 1 << 15)
        passes = min(self.num_clusters, valid + 1)
        self.busy_from = cycle
        self.done_at = cycle + PLACER_START_CYCLES + passes * PLACER_PASS_CYCLES

    def place(self, energy_map, threshold):
        results = [0] * self.num_clusters
        peaks = []
        for q in range(self.num_clusters):
            best_lag = None
            best_energy = -1
            for lag, energy in enumerate(energy_map):
                if energy > best_energy and all(abs(lag - peak) >= 16 for peak in peaks):
                    best_lag = lag
                    best_energy = energy
            if best_energy < threshold:
                break
            peaks.append(best_lag)
            offset = clamp(best_lag - 7, OFFSET_MIN, OFFSET_MAX)
            results[q] = best_energy << 16 | 1 << 15 | offset
        return results

    def result(self, q, cycle):
        if self.pending is not None and self.done(cycle):
            self.results = self.pending
            self.pending = None
        return self.results[q]


class DelayTracker:
    def __init__(self):
        self.phase = 0
        self.integrator = 0
        self.window_base = 0
        self.wraps = []

    def update(self, frame_index, early, late, kp, ki):
        error = saturate(late - early, 16)
        self.integrator = saturate(self.integrator + (error >> ki), 24)
        step = saturate(self.integrator + ((error * 256) >> kp), 24)
        phase = self.phase - step
        if phase >= PHASE_RANGE:
            self.phase = phase - PHASE_RANGE
            self.window_base -= 1
            self.wraps.append((frame_index, "up"))
            return 2
        if phase < 0:
            self.phase = phase + PHASE_RANGE
            self.window_base += 1
            self.wraps.append((frame_index, "down"))
            return 0
        self.phase = phase
        return 1


class EchoCanceller:
    def __init__(self, num_clusters):
        if not 2 <= num_clusters <= 6:
            raise ModelError("NUM_CLUSTERS lies from 2 to 6")
        self.num_clusters = num_clusters
        self.registers = dict(RESET_REGISTERS)
        self.cluster_registers = [OFFSET_MIN] * num_clusters
        self.sticky = 0
        self.pending = []
        self.latency = CORE_LATENCY

        self.step = RESET_REGISTERS[STEP]
        self.epsilon = RESET_REGISTERS[EPSILON]
        self.threshold = RESET_REGISTERS[PNLMS_THRESHOLD]
        self.track_control = RESET_REGISTERS[TRACK_CONTROL]
        self.track_controls = deque([self.track_control] * 3, maxlen=3)
        self.search_length = RESET_REGISTERS[SEARCH_LENGTH]
        self.placer_threshold = RESET_REGISTERS[PLACER_THRESHOLD]

        self.window = Window()
        self.power = PowerEstimate()
        self.clusters = [TapCluster(c) for c in range(num_clusters)]
        self.search = CorrelationSearch()
        self.placer = ClusterPlacer(num_clusters)
        self.tracker = DelayTracker()
        self.observer = None

    # stimulus

    def load(self, rx, reference):
        self.rx = list(rx)
        self.interpolator = Interpolator(list(reference))
        self.frames = sample_frames([cycle for cycle, _ in self.rx])
        self.next_frame = next(self.frames, None)
        self.frame_zero_start = self.next_frame.start if self.next_frame else None
        self.last_frame = None
        self.residuals = [None] * len(self.rx)
        self.restart_until = -1
        self.realigned = deque([False, False], maxlen=2)
        self.next_sample = (0, 0)
        self.gain = 0
        self.previous_gain = 0
        self.pass_busy_until = -1

    @property
    def reloads(self):
        return [cluster.reloads for cluster in self.clusters]

    def started(self, cycle):
        return self.frame_zero_start is not None and self.frame_zero_start <= cycle

    def advance(self, cycle):
        while self.next_frame is not None and self.next_frame.start <= cycle:
            frame = self.next_frame
            self.next_frame = next(self.frames)
            self.sample_frame(frame)

    def run(self, rx, reference, operations, end=None):
        self.load(rx, reference)
        replies = []
        for time, op, address, data in operations:
            if op == 0:
                replies.append(self.write(time, address, data))
            else:
                replies.append(self.read(time, address))
        if end is None:
            end = max([cycle for cycle, _ in self.rx] + [op[0] for op in operations] + [0])
            end += 2 * FRAME_CYCLES
        self.advance(end)
        return self.residuals, replies

    # sample frame

    def sample_frame(self, frame):
        self.apply_pending(frame)
        self.track_controls.append(self.track_control)
        self.last_frame = frame
        if frame.realignment:
            self.restart_until = frame.index + 2
            self.sticky |= RX_RESTART if frame.realignment == "restart" else RX_OVERRUN
        restart = frame.index <= self.restart_until

        for cluster in self.clusters:
            cluster.feed_reads(frame)

        count = self.delay_tracking(frame)
        self.window.write(frame.index, self.next_sample)
        self.interpolator_frame(frame, count)
        self.normalization(frame)
        residual = self.residual_combiner(frame, restart)
        self.tap_clusters(frame, residual, restart)
        self.search.frame(frame, None if restart else residual, self.window)
        self.realigned.append(frame.realignment is not None)
        if self.observer:
            self.observer(self, frame)

    # interpolator

    def interpolator_frame(self, frame, count):
        if self.interpolator.take(count):
            self.sticky |= REF_UNDERFLOW
        if frame.length > 10:
            self.next_sample = self.interpolator.next_sample(self.tracker.phase >> 16)
        else:
            self.next_sample = self.window.read(frame.index)

    # normalization gain

    def normalization(self, frame):
        self.previous_gain = self.gain
        self.power.update(frame.index, self.window.read(frame.index))
        self.gain = normalization_gain(self.power_bound(), self.step, self.epsilon)

    def power_bound(self):
        return self.power.bound()

    # residual combiner

    def residual_combiner(self, frame, restart):
        estimate_i = estimate_q = 0
        for cluster in self.clusters:
            estimate = cluster.take_estimate(frame.index)
            if restart or frame.sample is None:
                continue
            if estimate is None:
                raise ModelError(f"no estimate for sample of frame {frame.index}")
            estimate_i += estimate[0]
            estimate_q += estimate[1]
        if frame.sample is None:
            return None
        y_i, y_q = unpack(self.rx[frame.sample][1])
        residual = (saturate(y_i - estimate_i, 12), saturate(y_q - estimate_q, 12))
        self.residuals[frame.sample] = pack(residual)
        return residual

    # tap clusters

    def tap_clusters(self, frame, residual, restart):
        issue = frame.start + 4
        runs = frame.length > 4 and self.pass_busy_until < issue
        if runs:
            self.pass_busy_until = issue + TAPS - 1
        update = runs and residual is not None and not restart
        for cluster in self.clusters:
            cluster.forget(frame.index - 3)
            if runs:
                cluster.run_pass(frame.index, self.window, residual, self.previous_gain,
                                 self.threshold, update)
            else:
                cluster.skip_pass(frame.index)

    # delay tracking

    def delay_tracking(self, frame):
        # fields in force in frame f-2
        track = self.track_controls[0]
        enable = track & 1
        main = (track >> 4) & 7
        kp = (track >> 8) & 15
        ki = (track >> 12) & 15
        if not enable or main >= self.num_clusters:
            return 1
        if frame.realignment or self.realigned[-1]:
            return 1
        updating, early, late = self.clusters[main].passes.get(frame.index - 2, (False, 0, 0))
        if not updating:
            return 1
        return self.tracker.update(frame.index, early, late, kp, ki)

    # configuration

    def schedule(self, time, action):
        if not self.started(time):
            action(None)
        else:
            self.pending.append((time + self.latency, action))

    def apply_pending(self, frame):
        due = [item for item in self.pending if item[0] < frame.start]
        self.pending = [item for item in self.pending if item[0] >= frame.start]
        for _, action in due:
            action(frame)

    def registers_write(self, time, address, data):
        if address == STATUS:
            self.sticky &= ~(data & STICKY_BITS)
        elif address == COMMAND:
            if data & 1:
                self.schedule(time, lambda frame: self.search_start(frame, time))
            if data & 2:
                self.schedule(time, lambda frame: self.placer_start(frame, time))
        elif address == SEARCH_LENGTH:
            value = clamp(data & 0xF, 3, 10)
            self.registers[address] = value
            self.schedule(time, lambda frame: setattr(self, "search_length", value))
        elif address in (STEP, EPSILON, PNLMS_THRESHOLD, PLACER_THRESHOLD):
            value = data & 0xFFFF
            self.registers[address] = value
            name = {STEP: "step", EPSILON: "epsilon", PNLMS_THRESHOLD: "threshold",
                    PLACER_THRESHOLD: "placer_threshold"}[address]
            self.schedule(time, lambda frame: setattr(self, name, value))
        elif address == TRACK_CONTROL:
            value = data & 0xFF71
            self.registers[address] = value
            self.schedule(time, lambda frame: setattr(self, "track_control", value))
        elif address == READ_ADDRESS:
            self.registers[address] = data & 0x10FFF
        elif CLUSTER_CONFIG <= address < CLUSTER_CONFIG + 4 * MAX_CLUSTERS:
            c = (address - CLUSTER_CONFIG) // 4
            if c >= self.num_clusters:
                return
            offset = data & 0xFFF
            stored = clamp(offset, OFFSET_MIN, OFFSET_MAX)
            if stored != offset:
                self.sticky |= OFFSET_CLAMPED
            enabled = bool(data >> 16 & 1)
            self.cluster_registers[c] = int(enabled) << 16 | stored
            self.schedule(time, lambda frame: self.clusters[c].reconfigure(enabled, stored))

    def search_start(self, frame, time):
        cycle = frame.start if frame else time
        if self.search.busy(cycle):
            self.sticky |= START_IGNORED
            return
        if frame is None:
            self.search.start_before_frame_zero(cycle, self.search_length)
        else:
            self.search.start(frame, self.search_length)
        self.search.changes.append((time, cycle, True))

    def placer_start(self, frame, time):
        cycle = frame.start if frame else time
        if self.placer.busy(cycle):
            self.sticky |= START_IGNORED
            return
        self.placer.start(cycle, self.search.energy_map, self.placer_threshold)
        self.placer.changes += [(time, cycle, True), (self.placer.done_at, self.placer.done_at, False)]

    # registers

    def write(self, time, address, data):
        self.advance(time)
        address &= 0xFFC
        if not self.mapped(address):
            return (0, 1)
        self.registers_write(time, address, data & 0xFFFFFFFF)
        return (0, 0)

    def read(self, time, address):
        self.advance(time)
        address &= 0xFFC
        if not self.mapped(address):
            return (0, 1)
        return (self.registers_read(time, address), 0)

    @staticmethod
    def mapped(address):
        return address <= READ_DATA or CLUSTER_CONFIG <= address < PLACER_RESULT + 4 * MAX_CLUSTERS

    def status(self, cycle):
        value = self.sticky
        if self.search.busy(cycle):
            value |= SEARCH_BUSY
        if self.search.done(cycle):
            value |= SEARCH_DONE
        if self.placer.busy(cycle):
            value |= PLACER_BUSY
        if self.placer.done(cycle):
            value |= PLACER_DONE
        if self.started(cycle):
            value |= FRAME_ACTIVE
        return value

    def registers_read(self, time, address):
        if address == ID:
            return ID_VALUE << 8 | self.num_clusters
        if address == STATUS:
            return self.status(time)
        if address == COMMAND:
            return 0
        if address in self.registers:
            return self.registers[address]
        if address == WINDOW_BASE:
            return self.tracker.window_base & 0xFFFFFFFF
        if address == PHASE:
            return self.tracker.phase
        if address == FRAME_COUNT:
            return self.last_frame.index & 0xFFFFFFFF if self.last_frame else 0
        if address == READ_DATA:
            return self.read_data()
        if address < PLACER_RESULT:
            c = (address - CLUSTER_CONFIG) // 4
            return self.cluster_registers[c] if c < self.num_clusters else 0
        q = (address - PLACER_RESULT) // 4
        return self.placer.result(q, time) if q < self.num_clusters else 0

    def read_data(self):
        address = self.registers[READ_ADDRESS]
        space = address >> 16 & 1
        index = address & 0xFFF
        if space == 0:
            value = self.search.map_word(index & 0x7FF)
            index = (index + 1) % 2048
        else:
            c = index >> 5 & 7
            tap = index >> 1 & 15
            part = index & 1
            value = self.clusters[c].tap_value(tap, part) & 0xFFFFFFFF if c < self.num_clusters else 0
            index = (index + 1) % 256
        self.registers[READ_ADDRESS] = space << 16 | index
        return value


# replay of a case folder

def read_words(path):
    words = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    if not words or words[-1] != 0xFFFFFFFF:
        raise ModelError(f"{path} does not end with ffffffff")
    return words[:-1]


def replay(directory, num_clusters, latency=CORE_LATENCY):
    rx_words = read_words(directory / "rx.hex")
    rx = list(zip(rx_words[0::2], rx_words[1::2]))
    reference = read_words(directory / "ref.hex")
    apb = read_words(directory / "apb.hex")
    records = [apb[i:i + 5] for i in range(0, len(apb), 5)]
    if len(apb) % 5:
        raise ModelError(f"{directory / 'apb.hex'} does not hold whole records")
    expected = read_words(directory / "res.hex")

    model = EchoCanceller(num_clusters)
    model.latency = latency
    residuals, replies = model.run(
        rx, reference, [(time, op, address, data) for time, op, address, data, _ in records])
    mismatches = []
    if len(expected) != len(rx):
        mismatches.append(f"res.hex holds {len(expected)} words for {len(rx)} samples")
    for index, (want, got) in enumerate(zip(expected, residuals)):
        if want != got:
            mismatches.append(f"residual {index}: file {want:06x}, model {got:06x}")
    for index, ((time, op, address, data, mask), (value, error)) in enumerate(zip(records, replies)):
        if op in (1, 2) and (error or (value ^ data) & mask):
            mismatches.append(f"APB record {index} at {address:03x}: file {data & mask:08x}, "
                              f"model {value & mask:08x}{' with pslverr' if error else ''}")
        elif op == 3 and not error:
            mismatches.append(f"APB record {index} at {address:03x}: the model maps this address")
        elif op not in (0, 1, 2, 3):
            mismatches.append(f"APB record {index}: unknown op {op}")
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="Replay case folders and compare the expected outputs.")
    parser.add_argument("folders", nargs="+", type=Path)
    parser.add_argument("--clusters", type=int, default=2, help="NUM_CLUSTERS of the design")
    parser.add_argument("--latency", type=int, default=CORE_LATENCY,
                        help=f"cycles from a write's time to the latest arrival that the model assumes "
                             f"({ARRIVAL_LAST} for the cases that write while samples flow)")
    arguments = parser.parse_args()
    failed = 0
    for folder in arguments.folders:
        try:
            mismatches = replay(folder, arguments.clusters, arguments.latency)
        except (ModelError, OSError, ValueError) as error:
            mismatches = [str(error)]
        for line in mismatches[:10]:
            print(f"{folder.name}: {line}")
        if mismatches:
            failed += 1
            print(f"{folder.name}: FAIL, {len(mismatches)} mismatches")
        else:
            print(f"{folder.name}: PASS")
    print(f"{len(arguments.folders) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
