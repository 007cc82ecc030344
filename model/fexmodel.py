"""Bit-exact reference model of the hawaiite-fex sample processing, separator and histograms."""

import copy
from collections import deque
from dataclasses import dataclass, field

CHANNELS = 4
FIR_TAPS_CHOICES = (3, 5, 7)
SAMPLE_MAX = (1 << 14) - 1
REV_INDEX_MAX = (1 << 17) - 1
TIME_MAX = (1 << 23) - 1
INTEGRAL_MAX = (1 << 20) - 1
SEPARATED_MAX = 65535
TEMPLATE_POINTS = 512
TEMPLATE_BASE = 0x2000
TEMPLATE_WORDS = 256
HIST_BASE = 0x1000
HIST_BINS = 512
EVENT_SAMPLES = 9
HIT_LENGTH = 8
TAIL_LENGTH = 8
ARM_DELAY = 16
RECORD_LEAVES = 23
HIT_COUNTED = 8
SETTLE_MINIMUM = 4096

Y_MIN, Y_MAX = -(1 << 17), (1 << 17) - 1
G_MIN, G_MAX = -(1 << 15), (1 << 15) - 1

KIND_SINGLE = 0
KIND_EARLIER = 1
KIND_LATER = 2
KIND_PILEUP = 3


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cfd(values, level):
    """Constant-fraction time in 1/64 sample from values[0], or None without a crossing."""
    for j in range(HIT_LENGTH):
        low = values[j]
        high = values[j + 1]
        if low < level <= high:
            return 64 * j + min(63, (64 * (level - low)) // (high - low))
    return None


# Template

def template_words(points):
    """Pack the 512 template points into the 256 RAM words."""
    words = []
    for word in range(TEMPLATE_WORDS):
        phase, pair = divmod(word, 4)
        low = points[64 * (2 * pair) + phase] & 0xFFFF
        high = points[64 * (2 * pair + 1) + phase] & 0xFFFF
        words.append(high << 16 | low)
    return words


def template_points(words):
    points = [0] * TEMPLATE_POINTS
    for word, data in enumerate(words):
        phase, pair = divmod(word, 4)
        points[64 * (2 * pair) + phase] = signed(data, 16)
        points[64 * (2 * pair + 1) + phase] = signed(data >> 16, 16)
    return points


def template_value(points, m):
    return points[m] if 0 <= m < TEMPLATE_POINTS else 0


def pulse_value(points, amplitude, time, i):
    return (amplitude * template_value(points, 64 * i + 64 - time)) >> 14


# Records

@dataclass(frozen=True)
class Record:
    channel: int
    kind: int
    amplitude: int
    integral: int
    time: int
    lost: int = 0

    def word(self):
        return pack_record(self.channel, self.kind, self.lost, self.amplitude, self.integral, self.time)


def pack_record(channel, kind, lost, amplitude, integral, time):
    assert 0 <= amplitude <= 0xFFFF and 0 <= integral <= INTEGRAL_MAX and 0 <= time <= TIME_MAX
    return channel << 62 | kind << 60 | lost << 59 | amplitude << 43 | integral << 23 | time


def unpack_record(word):
    return Record(channel=word >> 62 & 3, kind=word >> 60 & 3, lost=word >> 59 & 1,
                  amplitude=word >> 43 & 0xFFFF, integral=word >> 23 & INTEGRAL_MAX, time=word & TIME_MAX)


def revolution_time(rev_index, marks, crossing):
    """T(t): 64 r[j] + (t mod 64) for j = t div 64, from r[0] and the samples s[1] to s[8] marked
    as starting a revolution (bit i-1 of marks for s[i])."""
    sample = crossing // 64
    newest = None
    for i in range(1, sample + 1):
        if marks >> (i - 1) & 1:
            newest = i
    index = sample - newest if newest is not None else min(REV_INDEX_MAX, rev_index + sample)
    return min(TIME_MAX, 64 * index + crossing % 64)


# Registers

@dataclass
class ChannelSettings:
    up_shift: int = 8
    down_shift: int = 2
    pz_a: int = 0
    pz_c: int = 0
    fir: list = field(default_factory=list)
    threshold: int = 0x7FFF
    pileup_k: int = 0x40
    pileup_tol: int = 0x08


@dataclass
class Settings:
    taps: int
    channels: list
    channel_enable: int = 0
    sep_enable: int = 0
    hist_read_clear: int = 0
    two_pass: int = 1
    kinv: int = 0x400
    hist_shift: int = 6
    template: list = field(default_factory=lambda: [0] * TEMPLATE_POINTS)


class Registers:
    """Register bank as seen through the ring: masks, defaults, refusals."""

    def __init__(self, taps):
        assert taps in FIR_TAPS_CHOICES
        self.taps = taps
        self.coefficients = (taps + 1) // 2
        self.values = {0x0001: 0, 0x0002: 1, 0x0003: 0x400, 0x0004: 6}
        for channel in range(CHANNELS):
            base = channel_base(channel)
            self.values[base + 0x00] = 0x0208
            self.values[base + 0x01] = 0
            self.values[base + 0x02] = 0
            for tap in range(self.coefficients):
                self.values[base + 0x03 + tap] = 0x400 if tap == self.coefficients - 1 else 0
            self.values[base + 0x07] = 0x7FFF
            self.values[base + 0x08] = 0x0840
        self.template = [0] * TEMPLATE_WORDS

    def masks(self):
        """Writable registers and their field masks."""
        masks = {0x0001: 0x3F, 0x0002: 0x1, 0x0003: 0xFFF, 0x0004: 0xF}
        for channel in range(CHANNELS):
            base = channel_base(channel)
            masks[base + 0x00] = 0x0F0F
            masks[base + 0x01] = 0x3FF
            masks[base + 0x02] = 0x3FF
            for tap in range(self.coefficients):
                masks[base + 0x03 + tap] = 0xFFF
            masks[base + 0x07] = 0x7FFF
            masks[base + 0x08] = 0xFFFF
        return masks

    @staticmethod
    def read_only(address):
        if address in (0x0000, 0x0005, 0x0006):
            return True
        if HIST_BASE <= address < HIST_BASE + CHANNELS * HIST_BINS:
            return True
        offset = (address - 0x0100) % 0x40
        return 0x0100 <= address < 0x0100 + 0x40 * CHANNELS and 0x09 <= offset <= 0x0C

    def write(self, address, data):
        """Apply one ring write; returns the response outcome.

        Counters, histogram bins and read-only registers answer DONE and change no setting here.
        """
        if TEMPLATE_BASE <= address < TEMPLATE_BASE + TEMPLATE_WORDS:
            if self.values[0x0001] >> 4 & 1:
                return "REFUSED"
            self.template[address - TEMPLATE_BASE] = data & 0xFFFFFFFF
            return "DONE"
        masks = self.masks()
        if address in masks:
            self.values[address] = data & masks[address]
            return "DONE"
        if self.read_only(address):
            return "DONE"
        return "NO_REGISTER"

    def settings(self):
        control = self.values[0x0001]
        channels = []
        for channel in range(CHANNELS):
            base = channel_base(channel)
            baseline = self.values[base + 0x00]
            pileup = self.values[base + 0x08]
            channels.append(ChannelSettings(
                up_shift=baseline & 0xF,
                down_shift=baseline >> 8 & 0xF,
                pz_a=self.values[base + 0x01],
                pz_c=self.values[base + 0x02],
                fir=[signed(self.values[base + 0x03 + tap], 12) for tap in range(self.coefficients)],
                threshold=self.values[base + 0x07],
                pileup_k=pileup & 0xFF,
                pileup_tol=pileup >> 8 & 0xFF))
        return Settings(taps=self.taps, channels=channels,
                        channel_enable=control & 0xF, sep_enable=control >> 4 & 1,
                        hist_read_clear=control >> 5 & 1,
                        two_pass=self.values[0x0002] & 1, kinv=self.values[0x0003],
                        hist_shift=self.values[0x0004], template=template_points(self.template))


def channel_base(channel):
    return 0x0100 + 0x40 * channel


# Timebase

def revolution_indices(markers):
    """Revolution index of each stimulus line's sample, from the marker level of each line.

    An edge at line k (line k high, line k-1 low, line -1 low) gives index 0 to the sample of line k+4.
    """
    restarts = set()
    previous = 0
    for line, level in enumerate(markers):
        if level and not previous:
            restarts.add(line + 4)
        previous = level
    indices = []
    index = REV_INDEX_MAX
    for line in range(len(markers)):
        if line in restarts:
            index = 0
        elif index < REV_INDEX_MAX:
            index += 1
        indices.append(index)
    return indices


# Channel front end and hit finder

@dataclass
class Event:
    channel: int
    start: int
    samples: list
    amplitude: int
    first_amplitude: int
    first_time: int
    time: int
    integral: int
    rev_index: int
    pileup: bool
    marks: int = 0
    pileup_integral: int = None

    def __post_init__(self):
        if self.pileup_integral is None:
            self.pileup_integral = self.integral

    def time_of(self, crossing):
        return revolution_time(self.rev_index, self.marks, crossing)


class Channel:
    """One channel's baseline tracker, pole-zero filter, FIR and hit finder, a sample at a time."""

    def __init__(self, number, settings, taps):
        self.number = number
        self.settings = settings
        self.taps = taps
        self.baseline = 0
        self.d_previous = 0
        self.y_previous = 0
        self.g_line = [0] * taps
        self.f_history = []
        self.rev_history = []
        self.sample = 0
        self.armed_from = ARM_DELAY
        self.pending = None
        self.waiting = None
        self.last_output = 0
        self.found = 0
        self.uncounted = deque()

    def copy(self):
        twin = Channel(self.number, self.settings, self.taps)
        twin.__dict__.update(self.__dict__)
        twin.g_line = list(self.g_line)
        twin.f_history = list(self.f_history)
        twin.rev_history = list(self.rev_history)
        twin.uncounted = deque(self.uncounted)
        return twin

    def restart(self, line):
        """CH_EN set again from line on: the filters go on from their held state, and the hit finder
        starts cleared. Samples keep the numbers of their lines."""
        self.sample = line
        self.pending = None
        self.waiting = None
        self.uncounted.clear()
        self.f_history = []
        self.rev_history = []
        self.armed_from = line + ARM_DELAY

    def state(self):
        return (self.baseline, self.d_previous, self.y_previous, tuple(self.g_line),
                tuple(self.f_history[-2:]),
                self.pending is None and self.waiting is None and self.sample >= self.armed_from)

    def filter(self, x):
        s = self.settings

        # baseline tracker
        e = 64 * x - self.baseline
        self.baseline += e >> (s.up_shift if e > 0 else s.down_shift)
        d = x - (self.baseline >> 6)

        # pole-zero
        p = d - ((s.pz_c * self.d_previous) >> 10)
        y = ((s.pz_a * self.y_previous) >> 10) + p
        y = Y_MIN if y < Y_MIN else Y_MAX if y > Y_MAX else y
        self.d_previous = d
        self.y_previous = y

        # FIR
        g = self.g_line
        g.insert(0, G_MIN if y < G_MIN else G_MAX if y > G_MAX else y)
        g.pop()
        taps = self.taps
        centre = len(s.fir) - 1
        total = s.fir[centre] * g[centre]
        for k in range(centre):
            total += s.fir[k] * (g[k] + g[taps - 1 - k])
        total >>= 10
        return G_MIN if total < G_MIN else G_MAX if total > G_MAX else total

    def step(self, x, rev_index):
        """Process one sample; returns an Event once the samples of its pile-up integral, up to
        s[16], have arrived."""
        n = self.sample
        # A hit that starts at f[m] is counted in the cycle after the capture of x[m+8], which takes x[m+9]
        while self.uncounted and self.uncounted[0] + HIT_COUNTED + 1 <= n:
            self.uncounted.popleft()
            self.found += 1

        f = self.filter(x)
        self.last_output = f
        history = self.f_history
        history.append(f)
        self.rev_history.append(rev_index)
        if len(history) > 2 * EVENT_SAMPLES:
            del history[:EVENT_SAMPLES]
            del self.rev_history[:EVENT_SAMPLES]
        self.sample += 1

        threshold = self.settings.threshold
        if (self.pending is None and n >= self.armed_from and len(history) >= 2
                and f > threshold and history[-2] <= threshold):
            self.pending = n
            self.armed_from = n + HIT_LENGTH
            self.uncounted.append(n)

        # A later hit needs f[n-1] <= THRESHOLD, so the tail of one hit ends before the next starts
        event = None
        if self.waiting is not None and n == self.waiting.start + HIT_LENGTH + TAIL_LENGTH - 1:
            event = self.extend(self.waiting, history[-TAIL_LENGTH:])
            self.waiting = None

        if self.pending is not None and n == self.pending + HIT_LENGTH - 1:
            start = self.pending
            self.pending = None
            self.waiting = self.hit(start, history[-EVENT_SAMPLES:], self.rev_history[-EVENT_SAMPLES:])
        return event

    def hit(self, start, s, indices):
        amplitude = max(s[1:])
        integral = max(0, min(INTEGRAL_MAX, sum(s[1:])))
        first_amplitude = amplitude
        for i in range(1, HIT_LENGTH):
            if s[i] > s[i + 1]:
                first_amplitude = s[i]
                break
        time = cfd(s, amplitude >> 1)
        first_time = cfd(s, first_amplitude >> 1)
        k = self.settings.pileup_k
        tolerance = self.settings.pileup_tol
        marks = sum(1 << (i - 1) for i in range(1, EVENT_SAMPLES) if indices[i] == 0)
        return Event(channel=self.number, start=start, samples=list(s), amplitude=amplitude,
                     first_amplitude=first_amplitude,
                     first_time=64 if first_time is None else first_time,
                     time=64 if time is None else time, integral=integral, rev_index=indices[0],
                     pileup=16 * integral > (k + tolerance) * amplitude, marks=marks)

    def extend(self, event, following):
        """I_P: I and the samples s[9] to s[16] of the run above the threshold that goes on from s[8]."""
        threshold = self.settings.threshold
        total = event.integral
        if event.samples[-1] > threshold:
            for value in following:
                if value <= threshold:
                    break
                total += value
        event.pileup_integral = total
        return event


def direct_record(event, kind):
    integral = event.pileup_integral if kind == KIND_PILEUP else event.integral
    return Record(channel=event.channel, kind=kind, amplitude=max(0, event.amplitude),
                  integral=integral, time=event.time_of(event.time))


def settle(channel, x):
    """Feed a constant sample until the channel's state is fixed; returns the samples it took.

    The sample counter is then moved so that the next sample is sample 0 of the stimulus.
    """
    fixed_point = 0
    count = 0
    while True:
        previous = channel.state()
        if channel.step(x, REV_INDEX_MAX) is not None:
            raise ValueError("hit found while settling")
        count += 1
        if channel.state() != previous:
            fixed_point = count
        elif count >= SETTLE_MINIMUM and count - fixed_point >= ARM_DELAY + HIT_LENGTH:
            break
    channel.sample -= count
    channel.armed_from -= count
    return fixed_point


# Separator

def separate(event, settings):
    """Split a pile-up event into its earlier (kind 1) and later (kind 2) records."""
    first_amplitude, first_time, second_amplitude, second_time = separation(event, settings)
    k = settings.channels[event.channel].pileup_k
    first_integral = min(event.pileup_integral, (first_amplitude * k) >> 4)
    earlier = Record(channel=event.channel, kind=KIND_EARLIER, amplitude=first_amplitude,
                     integral=first_integral, time=event.time_of(first_time))
    later = Record(channel=event.channel, kind=KIND_LATER, amplitude=second_amplitude,
                   integral=event.pileup_integral - first_integral, time=event.time_of(second_time))
    return earlier, later


def separation(event, settings):
    """A1, t1, A2 and t2 of a pile-up event, times in 1/64 sample from s[0]."""
    template = settings.template
    s = event.samples
    q_units = (event.pileup_integral * settings.kinv) >> 12

    # pass 1
    first_amplitude = event.first_amplitude
    first_time = event.first_time
    second_amplitude = min(SEPARATED_MAX, max(0, q_units - first_amplitude))
    residual = [s[i] - pulse_value(template, first_amplitude, first_time, i) for i in range(EVENT_SAMPLES)]
    second_time = cfd(residual, second_amplitude >> 1)
    if second_time is None:
        second_time = first_time

    # pass 2
    if settings.two_pass:
        residual = [s[i] - pulse_value(template, second_amplitude, second_time, i)
                    for i in range(EVENT_SAMPLES)]
        first_amplitude = min(SEPARATED_MAX, max(0, max(residual)))
        crossing = cfd(residual, first_amplitude >> 1)
        if crossing is not None:
            first_time = crossing
        second_amplitude = min(SEPARATED_MAX, max(0, q_units - first_amplitude))
    return first_amplitude, first_time, second_amplitude, second_time


# Whole block

@dataclass
class Result:
    direct: list
    separated: list
    events: list
    histograms: list
    fixed_point: int
    hits: list


# Ring writes while the channels run

RUNNING_WRITE_OFFSETS = (0x07, 0x08)


def running_write_channel(address):
    """The channel of a CH_THRESHOLD or CH_PILEUP address, the registers a running write may change here."""
    offset = (address - 0x0100) % 0x40
    number = (address - 0x0100) // 0x40
    if address < 0x0100 or number >= CHANNELS or offset not in RUNNING_WRITE_OFFSETS:
        raise ValueError(f"no running write modelled at 0x{address:04x}")
    return number


def apply_running_write(registers, settings, channels, address, data):
    """CH_THRESHOLD or CH_PILEUP written while the channel runs, acting from the channel's next sample on.

    The hit finder compares f[n] and f[n-1] with the threshold of sample n, and the pile-up test of
    a hit takes K and KTOL at the hit's last sample.
    """
    number = running_write_channel(address)
    if registers.write(address, data) != "DONE":
        raise ValueError(f"write of 0x{address:04x} not taken")
    settings.channels[number] = registers.settings().channels[number]
    channels[number].settings = settings.channels[number]


def run(registers, lines, enables=(), writes=()):
    """Run the block on stimulus lines [(samples of channels 0..3), marker].

    Channels enabled in CTRL start on a long run of line 0 (marker low) that brings their state
    to its fixed point, as the settle period before the stimulus does. enables holds later
    changes of CTRL's channel bits as (line, bits): the sample of that line is the first one that
    the new bits take or leave out. writes holds ring writes of CH_THRESHOLD or CH_PILEUP as
    (line, address, data), and the sample of that line is the first one that the new value acts on.
    """
    working = copy.deepcopy(registers)
    running_writes = {}
    for line, address, data in writes:
        running_write_channel(address)
        running_writes.setdefault(line, []).append((address, data))
    settings = registers.settings()
    channels = [Channel(number, settings.channels[number], settings.taps) for number in range(CHANNELS)]
    enabled = [settings.channel_enable >> number & 1 for number in range(CHANNELS)]
    direct = [[] for _ in range(CHANNELS)]
    separated = [[] for _ in range(CHANNELS)]
    events = []
    histograms = [dict() for _ in range(CHANNELS)]
    fixed_point = max([settle(channels[number], lines[0][0][number])
                       for number in range(CHANNELS) if enabled[number]] + [0])
    changes = dict(enables)
    leaving = [deque() for _ in range(CHANNELS)]

    def deliver(event):
        events.append(event)
        number = event.channel
        if event.pileup and settings.sep_enable:
            separated[number].extend(separate(event, settings))
        else:
            direct[number].append(direct_record(event, KIND_PILEUP if event.pileup else KIND_SINGLE))

    # stimulus
    indices = revolution_indices([marker for _, marker in lines])
    for line, (samples, _) in enumerate(lines):
        if line in changes:
            for number, channel in enumerate(channels):
                bit = changes[line] >> number & 1
                if enabled[number] and not bit:
                    leaving[number].clear()
                elif bit and not enabled[number]:
                    channel.restart(line)
                enabled[number] = bit
        for address, data in running_writes.get(line, ()):
            apply_running_write(working, settings, channels, address, data)
        for number, channel in enumerate(channels):
            if not enabled[number]:
                continue
            event = channel.step(samples[number], indices[line])
            if event is not None:
                leaving[number].append(event)
            # A record or event leaves with the capture of x[n+23] and is taken in the cycle after,
            # so only a channel that still runs to capture x[n+24] delivers it.
            while leaving[number] and leaving[number][0].start + RECORD_LEAVES + 1 < channel.sample:
                deliver(leaving[number].popleft())

    # the last line stays on the inputs, and a hit's tail is taken from it
    for number, channel in enumerate(channels):
        if enabled[number]:
            while channel.waiting is not None:
                event = channel.step(lines[-1][0][number], indices[-1])
                if event is not None:
                    leaving[number].append(event)
            for event in leaving[number]:
                deliver(event)
            channel.found += len(channel.uncounted)

    for number in range(CHANNELS):
        for record in direct[number] + separated[number]:
            bin_index = min(HIST_BINS - 1, record.time >> settings.hist_shift)
            histograms[number][bin_index] = histograms[number].get(bin_index, 0) + 1

    return Result(direct=direct, separated=separated, events=events, histograms=histograms,
                  fixed_point=fixed_point, hits=[channel.found for channel in channels])


# Separator queue

def queue_study(arrivals, depth, service=8):
    """The separator's event queue, cycle by cycle: returns (longest wait, lost events, deepest queue).

    arrivals holds the cycle at which each event reaches the queue. One event is served at a time for
    service cycles, and the queue holds depth events besides the one in service. An event can start
    at the earliest in the cycle after its arrival, and the wait counts from arrival to start.
    """
    if not arrivals:
        return 0, 0, 0
    arriving = {}
    for cycle in arrivals:
        arriving[cycle] = arriving.get(cycle, 0) + 1
    queue = deque()
    remaining = 0
    longest = 0
    lost = 0
    deepest = 0
    cycle = min(arrivals)
    last = max(arrivals)
    while cycle <= last or queue:
        if remaining:
            remaining -= 1
        if not remaining and queue:
            longest = max(longest, cycle - queue.popleft())
            remaining = service
        for _ in range(arriving.get(cycle, 0)):
            if len(queue) < depth:
                queue.append(cycle)
            else:
                lost += 1
        deepest = max(deepest, len(queue))
        cycle += 1
    return longest, lost, deepest
