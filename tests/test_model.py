"""Hand-worked checks of the reference model against the specification's rules."""

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import fexmodel as fm  # noqa: E402


def channel_settings(**fields):
    settings = fm.ChannelSettings(up_shift=15, down_shift=15, pz_a=0, pz_c=0, fir=[0, 0, 1024], threshold=100,
                                  pileup_k=40, pileup_tol=4)
    for name, value in fields.items():
        setattr(settings, name, value)
    return settings


def feed(channel, samples):
    outputs = []
    for x in samples:
        channel.step(x, 0)
        outputs.append(channel.last_output)
    return outputs


# CFD

def test_cfd_example_of_the_specification():
    assert fm.cfd([0, 200, 900, 1000, 0, 0, 0, 0, 0], 500) == 91


def test_cfd_fraction_is_limited_to_63():
    assert fm.cfd([0, 10, 20, 0, 0, 0, 0, 0, 0], 10) == 63


def test_cfd_without_crossing():
    assert fm.cfd([500, 400, 300, 200, 100, 0, 0, 0, 0], 250) is None
    assert fm.cfd([600, 500, 900, 1000, 800, 600, 600, 600, 600], 500) is None


# Baseline tracker

def test_baseline_rises_slowly_and_falls_quickly():
    channel = fm.Channel(0, channel_settings(up_shift=8, down_shift=2), 5)
    channel.step(200, 0)
    assert (channel.baseline, channel.d_previous) == (50, 200)
    channel.step(200, 0)
    assert (channel.baseline, channel.d_previous) == (99, 199)

    channel.baseline = 12800
    channel.step(100, 0)
    assert (channel.baseline, channel.d_previous) == (11200, -75)


def test_baseline_shift_rounds_toward_minus_infinity():
    channel = fm.Channel(0, channel_settings(), 5)
    channel.baseline = 2
    channel.step(0, 0)
    assert channel.baseline == 1


# Pole-zero filter

def test_pole_zero_steps():
    channel = fm.Channel(0, channel_settings(pz_a=512, pz_c=1014), 5)
    values = []
    for x in (200, 200, 1200, 0, 0, 0):
        channel.step(x, 0)
        values.append(channel.y_previous)
    assert values == [200, 102, 1053, -662, -331, -166]


def test_pole_zero_saturates_at_18_bits():
    channel = fm.Channel(0, channel_settings(pz_a=1023), 5)
    outputs = feed(channel, [16383] * 12)
    assert channel.y_previous == (1 << 17) - 1
    assert outputs[-1] == 32767

    channel.baseline = 64 * 16383
    channel.y_previous = -(1 << 17)
    outputs = feed(channel, [0] * 3)
    assert channel.y_previous == -(1 << 17)
    assert outputs[-1] == -32768


# FIR

@pytest.mark.parametrize("taps, coefficients, expected", [
    (3, [-128, 1280], [-13, 125, -13, 0]),
    (5, [-64, -128, 1408], [-7, -13, 137, -13, -7, 0]),
    (7, [0, 0, 0, 1024], [0, 0, 0, 100, 0, 0, 0, 0]),
])
def test_fir_impulse_response(taps, coefficients, expected):
    channel = fm.Channel(0, channel_settings(fir=coefficients), taps)
    outputs = feed(channel, [0, 0, 100] + [0] * (len(expected) - 1))
    assert outputs[2:] == expected


# Hit finder

PULSE = [40, 150, 300, 250, 500, 100, 20, 0, 0]


def identity_lines(samples, marker_edge=None, length=40):
    """Lines for channel 0 only; with these settings f[n] = x[n-2]."""
    lines = []
    for n in range(length):
        x = samples[n - 10] if 10 <= n < 10 + len(samples) else 0
        marker = 1 if marker_edge is not None and marker_edge <= n < marker_edge + 3 else 0
        lines.append(((x, 0, 0, 0), marker))
    return lines


def identity_registers(pileup_tol, sep_enable=0, hist_shift=6):
    registers = fm.Registers(5)
    registers.write(0x0100, 0x0F0F)
    registers.write(0x0107, 100)
    registers.write(0x0108, pileup_tol << 8 | 40)
    registers.write(0x0004, hist_shift)
    registers.write(0x0001, sep_enable << 4 | 0x1)
    return registers


def test_hit_finder_fields():
    result = fm.run(identity_registers(pileup_tol=6), identity_lines(PULSE, marker_edge=1))
    [event] = result.events
    assert event.start == 13
    assert event.samples == PULSE
    assert (event.amplitude, event.integral, event.first_amplitude) == (500, 1320, 300)
    assert (event.time, event.first_time, event.rev_index) == (106, 63, 7)
    assert not event.pileup
    assert result.direct[0] == [fm.Record(channel=0, kind=0, amplitude=500, integral=1320, time=64 * 7 + 106)]


def test_pileup_threshold():
    # 16 I = 21120 against (K + KTOL) A = 21000 at KTOL 2 and 22000 at KTOL 4
    assert fm.run(identity_registers(pileup_tol=2), identity_lines(PULSE)).events[0].pileup
    assert not fm.run(identity_registers(pileup_tol=4), identity_lines(PULSE)).events[0].pileup


# Writes while the channel runs

def test_threshold_lowered_below_a_running_level_starts_no_hit():
    registers = identity_registers(pileup_tol=4)
    registers.write(0x0107, 500)
    lines = identity_lines([300] * 30)
    assert fm.run(registers, lines, writes=[(25, 0x0107, 100)]).events == []
    [event] = fm.run(registers, lines, writes=[(5, 0x0107, 100)]).events
    assert event.start == 12


def test_pileup_takes_k_and_ktol_of_the_hit_last_sample():
    # the hit covers samples 13 to 20
    lines = identity_lines(PULSE)
    assert not fm.run(identity_registers(pileup_tol=2), lines, writes=[(20, 0x0108, 4 << 8 | 40)]).events[0].pileup
    assert fm.run(identity_registers(pileup_tol=2), lines, writes=[(21, 0x0108, 4 << 8 | 40)]).events[0].pileup


def test_running_write_only_to_threshold_and_pileup():
    with pytest.raises(ValueError):
        fm.run(identity_registers(pileup_tol=4), identity_lines(PULSE), writes=[(5, 0x0101, 512)])


def test_unseparated_pileup_is_kind_3_and_stops_at_index_131071_before_marker():
    result = fm.run(identity_registers(pileup_tol=2), identity_lines(PULSE))
    time = 64 * fm.REV_INDEX_MAX + 106 % 64
    assert result.direct[0] == [fm.Record(channel=0, kind=3, amplitude=500, integral=1320, time=time)]
    assert result.histograms[0] == {511: 1}


@pytest.mark.parametrize("samples, starts", [
    ([0, 200, 0, 0, 0, 0, 0, 200, 0, 200, 0], [13, 21]),
    ([0, 200, 0, 0, 0, 0, 0, 0, 200, 0, 0], [13]),
])
def test_finder_rearms_eight_samples_after_a_hit_start(samples, starts):
    result = fm.run(identity_registers(pileup_tol=200), identity_lines(samples))
    assert [event.start for event in result.events] == starts


@pytest.mark.parametrize("first_high, starts", [(13, []), (14, [16])])
def test_finder_is_armed_16_samples_after_enable(first_high, starts):
    channel = fm.Channel(0, channel_settings(), 5)
    samples = [0] * 40
    samples[first_high] = 200
    found = []
    for x in samples:
        event = channel.step(x, 0)
        if event is not None:
            found.append(event.start)
    assert found == starts


# Record time against the revolution marker

def test_revolution_time_example_of_the_specification():
    assert fm.revolution_time(998, 1 << 2, 200) == 8
    assert fm.revolution_time(998, 1 << 2, 150) == 64000 + 22


def test_revolution_time_ignores_marks_after_the_crossing_sample():
    assert fm.revolution_time(5, 1 << 1, 63) == 5 * 64 + 63
    assert fm.revolution_time(5, 1 << 1, 64 + 10) == 64 * 6 + 10
    assert fm.revolution_time(5, 1 << 1, 128 + 10) == 10
    assert fm.revolution_time(5, 1 << 7, 7 * 64 + 63) == 64 * 12 + 63
    assert fm.revolution_time(131070, 0, 3 * 64 + 1) == 64 * 131071 + 1


# Marker edge at line k gives line k+4 index 0, and s[i] carries the index of line 12+i here
@pytest.mark.parametrize("edge, time", [(7, 64 * 2 + 42), (8, 64 + 42), (9, 42), (10, 64 * 131071 + 42)])
def test_single_hit_counts_from_a_marker_before_its_crossing(edge, time):
    result = fm.run(identity_registers(pileup_tol=6), identity_lines(PULSE, marker_edge=edge))
    [event] = result.events
    assert event.time == 106
    assert result.direct[0][0].time == time


LATE_PULSE = [40, 150, 160, 170, 180, 190, 900, 1000, 300]


@pytest.mark.parametrize("edges, time", [((9, 13), 27), ((9, 14), 64 * 4 + 27), ((9, 17), 64 * 4 + 27),
                                         ((10, 15), 64 * 3 + 27), ((13, 17), 27)])
def test_two_markers_inside_one_event(edges, time):
    lines = identity_lines(LATE_PULSE)
    for edge in edges:
        for n in range(edge, edge + 3):
            lines[n] = (lines[n][0], 1)
    result = fm.run(identity_registers(pileup_tol=60), lines)
    [event] = result.events
    assert event.time == 5 * 64 + 27
    assert event.marks == sum(1 << (edge + 4 - 12 - 1) for edge in edges if edge + 4 - 12 <= 8)
    assert result.direct[0][0].time == time


def test_record_time_is_the_index_of_the_sample_before_the_crossing():
    for edge in range(2, 30):
        lines = identity_lines(LATE_PULSE, marker_edge=edge)
        [record] = fm.run(identity_registers(pileup_tol=60), lines).direct[0]
        index = fm.revolution_indices([marker for _, marker in lines])[12 + 5]
        assert record.time == 64 * index + 27


# Template and separator

def test_template_word_layout():
    points = [m - 256 for m in range(512)]
    words = fm.template_words(points)
    assert words[0] == 0xFF40FF00
    assert words[5] == 0xFFC1FF81
    assert words[255] == (511 - 256) << 16 | (447 - 256)
    assert fm.template_points(words) == points


def test_pulse_value_lookup():
    points = [0] * 512
    points[156] = 8192
    points[200] = -1
    assert fm.pulse_value(points, 1000, 100, 3) == 500
    assert fm.pulse_value(points, 3, 64 * 3 + 64 - 200, 3) == -1
    assert fm.pulse_value([16384] * 512, 1000, 100, 0) == 0
    assert fm.pulse_value([16384] * 512, 1000, 0, 8) == 0


def separator_settings(two_pass):
    settings = fm.Registers(5).settings()
    settings.template = [8192] * 512
    settings.kinv = 2048
    settings.two_pass = two_pass
    settings.channels[1].pileup_k = 40
    return settings


def pulse_event():
    return fm.Event(channel=1, start=0, samples=PULSE, amplitude=500, first_amplitude=300, first_time=63,
                    time=106, integral=1320, rev_index=2, pileup=True)


def test_separator_two_passes():
    earlier, later = fm.separate(pulse_event(), separator_settings(two_pass=1))
    assert earlier == fm.Record(channel=1, kind=1, amplitude=320, integral=800, time=128 + 68)
    assert later == fm.Record(channel=1, kind=2, amplitude=340, integral=520, time=128 + 212)


def test_separator_one_pass():
    earlier, later = fm.separate(pulse_event(), separator_settings(two_pass=0))
    assert earlier == fm.Record(channel=1, kind=1, amplitude=300, integral=750, time=128 + 63)
    assert later == fm.Record(channel=1, kind=2, amplitude=360, integral=570, time=128 + 212)


def test_separated_pulses_count_from_their_own_markers():
    event = pulse_event()
    event.marks = 1 << 1
    earlier, later = fm.separate(event, separator_settings(two_pass=1))
    assert earlier.time == 64 * 3 + 4
    assert later.time == 64 * 1 + 20
    event.marks = 1 << 0
    assert [record.time for record in fm.separate(event, separator_settings(two_pass=1))] == [4, 64 * 2 + 20]


# Channel enable

def enable_lines(starts, length=120):
    """PULSE on channel 0 with its s[0] on each of the given lines."""
    column = [0] * length
    for first in starts:
        column[first:first + len(PULSE)] = PULSE
    return [((x, 0, 0, 0), 0) for x in column]


@pytest.mark.parametrize("stop, kept", [(20, False), (36, False), (37, False), (38, True), (60, True)])
def test_record_is_kept_only_if_it_left_before_the_disable(stop, kept):
    # the hit starts at f[13], so its record leaves with the capture of x[36] and is taken while x[37] is
    result = fm.run(identity_registers(pileup_tol=6), enable_lines([10]), enables=[(stop, 0), (80, 1)])
    assert len(result.direct[0]) == int(kept)
    assert result.hits[0] == int(stop > 22)


@pytest.mark.parametrize("stop, counted", [(13, False), (21, False), (22, False), (23, True), (37, True)])
def test_hit_is_counted_only_if_the_channel_took_x_n_plus_9(stop, counted):
    # the hit starts at f[13] and is counted with the capture of x[21], in the cycle that takes x[22]
    result = fm.run(identity_registers(pileup_tol=6), enable_lines([10]), enables=[(stop, 0), (80, 1)])
    assert result.hits[0] == int(counted)
    assert result.direct[0] == []


@pytest.mark.parametrize("first, found", [(69, False), (70, False), (71, True)])
def test_finder_takes_no_hit_in_the_first_16_samples_after_an_enable(first, found):
    # enabled again at line 58, so f[74] is the 17th sample taken; a pulse from line first starts at first + 3
    result = fm.run(identity_registers(pileup_tol=6), enable_lines([first]), enables=[(40, 0), (58, 1)])
    assert [event.start for event in result.events] == ([first + 3] if found else [])


def test_filters_hold_their_state_while_disabled():
    registers = identity_registers(pileup_tol=6)
    registers.write(0x0101, 700)
    registers.write(0x0100, 0x0F08)
    column = [300 + (7 * n) % 9 for n in range(200)]
    for first in (20, 130):
        column[first:first + len(PULSE)] = [x + 300 + v for x, v in zip(column[first:], PULSE)]
    lines = [((x, 0, 0, 0), 0) for x in column]
    skipped = lines[:60] + lines[95:]
    held = fm.run(registers, lines, enables=[(60, 0), (95, 1)])
    reference = fm.run(registers, skipped)
    assert held.direct[0] == reference.direct[0] and len(held.direct[0]) == 2
    assert [event.samples for event in held.events] == [event.samples for event in reference.events]


def test_disabled_hit_leaves_nothing_after_the_enable():
    result = fm.run(identity_registers(pileup_tol=6), enable_lines([10, 30]), enables=[(30, 0), (33, 1)])
    assert result.direct[0] == [] and result.hits[0] == 1


# Pile-up integral

def triangle(t):
    """Filtered pulse of height 1 that rises over 2 samples and falls over 4."""
    if t <= 0 or t >= 6:
        return 0.0
    return t / 2 if t <= 2 else 1 - (t - 2) / 4


def tail_registers(sep_enable, pileup_tol=4):
    registers = identity_registers(pileup_tol=pileup_tol)
    registers.write(0x0108, pileup_tol << 8 | 48)
    registers.write(0x0002, 1)
    registers.write(0x0003, 1365)
    points = [round(16384 * triangle(m / 64)) for m in range(fm.TEMPLATE_POINTS)]
    for word, data in enumerate(fm.template_words(points)):
        assert registers.write(fm.TEMPLATE_BASE + word, data) == "DONE"
    registers.write(0x0001, sep_enable << 4 | 0x1)
    return registers


# two pulses of 4000, 5 samples apart; the later one's tail runs past s[8]
PAIR = [0, 2000, 4000, 3000, 2000, 1000, 2000, 4000, 3000, 2000, 1000, 0]


def test_pileup_integral_takes_the_later_pulse_tail():
    result = fm.run(tail_registers(sep_enable=1), identity_lines(PAIR, length=60))
    [event] = result.events
    assert event.pileup and event.samples == PAIR[:fm.EVENT_SAMPLES]
    assert (event.integral, event.pileup_integral) == (21000, 24000)
    assert (event.pileup_integral * 1365) >> 12 == 7998
    earlier, later = result.separated[0]
    assert (earlier.kind, earlier.amplitude, earlier.integral) == (1, 4000, 12000)
    assert (later.kind, later.amplitude, later.integral) == (2, 3998, 12000)


def test_unseparated_pileup_carries_the_pileup_integral():
    result = fm.run(tail_registers(sep_enable=0), identity_lines(PAIR, length=60))
    [record] = result.direct[0]
    assert (record.kind, record.amplitude, record.integral) == (3, 4000, 24000)


@pytest.mark.parametrize("tail, integral", [
    ([200] * 12, 1600 + 8 * 200),
    ([200, 200, 100, 200, 200], 1600 + 2 * 200),
    ([101, 50, 300], 1600 + 101),
    ([100, 300], 1600),
])
def test_tail_is_the_run_above_threshold_up_to_s16(tail, integral):
    samples = [0] + [200] * 8 + tail + [0]
    result = fm.run(tail_registers(sep_enable=0, pileup_tol=0), identity_lines(samples, length=80))
    assert result.direct[0][0].kind == 3 and result.direct[0][0].integral == integral


def test_single_record_keeps_the_eight_sample_integral():
    samples = [0] + [200] * 8 + [150, 0]
    result = fm.run(tail_registers(sep_enable=0, pileup_tol=200), identity_lines(samples, length=60))
    [event] = result.events
    assert not event.pileup and event.pileup_integral == 1750
    assert result.direct[0][0].kind == 0 and result.direct[0][0].integral == 1600


# Records, marker and histogram

def test_record_packing_example_of_the_interface():
    word = fm.pack_record(2, 0, 0, 1000, 4300, 320016)
    assert word == 0x801F_4008_6604_E210
    assert fm.unpack_record(word) == fm.Record(channel=2, kind=0, amplitude=1000, integral=4300, time=320016)


def test_marker_rule():
    indices = fm.revolution_indices([0, 0, 1, 1, 0, 0, 0, 0, 0, 0, 1, 1, 1])
    assert indices == [131071] * 6 + [0, 1, 2, 3, 4, 5, 6]
    assert fm.revolution_indices([1, 0, 0, 0, 0, 0])[4:] == [0, 1]


def test_revolution_index_stops_at_131071():
    indices = fm.revolution_indices([1] + [0] * 131080)
    assert indices[4 + 131070] == 131070
    assert indices[4 + 131071] == 131071
    assert indices[-1] == 131071


def test_record_time_stops_at_23_bits():
    assert fm.revolution_time(131071, 0, 7 * 64 + 63) == fm.TIME_MAX
    assert fm.revolution_time(131065, 0, 7 * 64 + 10) == 64 * 131071 + 10
    assert fm.revolution_time(131070, 0, 100) == 64 * 131071 + 36


def test_separated_records_through_registers_and_histogram():
    # template points 1 and 65 at 8192: pass 1 removes 150 from s[0] and s[1], so t2 = 64 + 3
    registers = identity_registers(pileup_tol=2, sep_enable=1, hist_shift=4)
    registers.write(0x0001, 0x01)
    assert registers.write(0x2004, 0x20002000) == "DONE"
    registers.write(0x0001, 0x11)
    result = fm.run(registers, identity_lines(PULSE, marker_edge=1))
    assert result.direct[0] == []
    assert result.separated[0] == [fm.Record(channel=0, kind=1, amplitude=500, integral=1250, time=448 + 106),
                                   fm.Record(channel=0, kind=2, amplitude=0, integral=70, time=448 + 67)]
    assert result.histograms[0] == {34: 1, 32: 1}


# Registers

def test_fir_registers_follow_the_tap_count():
    registers = fm.Registers(3)
    assert registers.settings().channels[0].fir == [0, 1024]
    assert registers.write(0x0104, 0xFFF) == "DONE"
    assert registers.write(0x0105, 1) == "NO_REGISTER"
    assert registers.settings().channels[0].fir == [0, -1]
    assert fm.Registers(7).settings().channels[3].fir == [0, 0, 0, 1024]


def test_template_refused_while_separator_enabled():
    registers = fm.Registers(5)
    assert registers.write(0x2000, 0x12345678) == "DONE"
    registers.write(0x0001, 0x10)
    assert registers.write(0x2001, 0x1) == "REFUSED"
    assert registers.template[:2] == [0x12345678, 0]
    assert registers.write(0x0000, 1) == "DONE"
    assert registers.write(0x0110, 1) == "NO_REGISTER"


def test_queue_study():
    assert fm.queue_study([0, 0, 0, 0], 16) == (25, 0, 4)
    assert fm.queue_study([0] * 20, 16) == (121, 4, 16)


# Generated cases

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
RUNS = ["workload", "pileup", "histogram", "backpressure", "marker", "shapes", "testmode", "drain",
        "overflow", "revolution", "enable", "precision", "threshold_write", "pileup_write"]
HEADER = "// generated by model/gen_cases.py, do not edit"


def read_words(run, name):
    with open(os.path.join(CASES, run, name)) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == HEADER
    return [int(line, 16) for line in lines[1:]]


def planned_enables(run):
    """The CTRL writes of the enable run at the lines the bench aims them at."""
    if run != "enable":
        return ()
    words = read_words(run, "enable.hex")
    trials, period = words[:2]
    assert words[4:7] == [fm.RECORD_LEAVES, fm.HIT_COUNTED, 7]
    enables = []
    for trial in range(trials):
        channel, _, stop = words[7 + 10 * trial:10 + 10 * trial]
        enables.append((stop, 0xF & ~(1 << channel)))
    enables.append((enables[-1][0] + period, 0xF))
    return enables


@pytest.mark.parametrize("run", RUNS)
def test_case_matches_the_model(run):
    meta = read_words(run, "meta.hex")
    writes = [(word >> 32, word & 0xFFFFFFFF) for word in read_words(run, "config.hex")]
    stim = read_words(run, "stim.hex")
    expect = read_words(run, "expect.hex")
    assert len(meta) == 16 and meta[14:] == [0, 0]
    assert [len(stim), len(writes), len(expect)] == meta[:3]
    assert sum(meta[3:11]) == meta[2]

    assert writes[-1][0] == 0x0001
    assert all(address != 0x0001 for address, _ in writes[:-1])
    registers = fm.Registers(meta[12])
    for address, data in writes:
        assert registers.write(address, data) == "DONE"

    lines = [(tuple(word >> (14 * channel) & 0x3FFF for channel in range(4)), word >> 56 & 1) for word in stim]
    assert all(word >> 57 == 0 for word in stim)
    result = fm.run(registers, lines, planned_enables(run))
    words = []
    for channel in range(fm.CHANNELS):
        words += [record.word() for record in result.direct[channel] + result.separated[channel]]
    assert words == expect
    assert [len(records) for records in result.direct + result.separated] == (
        [meta[3 + channel] for channel in range(4)] + [meta[7 + channel] for channel in range(4)])
    assert meta[13] >= result.fixed_point

    if meta[11]:
        for entry in read_words(run, "hist.hex"):
            channel, bin_index, count = entry >> 62, entry >> 32 & 0x1FF, entry & 0xFFFFFFFF
            assert result.histograms[channel].get(bin_index, 0) == count
    else:
        assert not os.path.exists(os.path.join(CASES, run, "hist.hex"))


def test_stale_pairs_of_the_test_mode_case():
    words = read_words("testmode", "stale.hex")
    first, period, trials, rise = words[:4]
    assert len(words) == 5 + 2 * (fm.EVENT_SAMPLES + 1) and first >= 512 + rise and trials % 4 == 0
    registers = fm.Registers(read_words("testmode", "meta.hex")[12])
    for word in read_words("testmode", "config.hex"):
        registers.write(word >> 32, word & 0xFFFFFFFF)
    stim = read_words("testmode", "stim.hex")
    lines = [(tuple(word >> (14 * channel) & 0x3FFF for channel in range(4)), word >> 56 & 1) for word in stim]
    result = fm.run(registers, lines)
    event = next(event for event in result.events if event.channel == 0)
    assert event.start == first + 2 and event.pileup
    for stale in range(fm.EVENT_SAMPLES + 1):
        samples = [0] * stale + event.samples[stale:]
        changed = fm.Event(event.channel, event.start, samples, event.amplitude, event.first_amplitude,
                           event.first_time, event.time, event.integral, event.rev_index, event.pileup,
                           pileup_integral=event.pileup_integral)
        pair = [record.word() for record in fm.separate(changed, registers.settings())]
        assert pair == words[5 + 2 * stale:7 + 2 * stale]


def test_drain_layout_and_free_template_words():
    first, period, trials, rounds, spacing, free_word = read_words("drain", "drain.hex")
    registers = fm.Registers(read_words("drain", "meta.hex")[12])
    for word in read_words("drain", "config.hex"):
        registers.write(word >> 32, word & 0xFFFFFFFF)
    stim = read_words("drain", "stim.hex")
    lines = [(tuple(word >> (14 * channel) & 0x3FFF for channel in range(4)), word >> 56 & 1) for word in stim]
    settings = registers.settings()
    result = fm.run(registers, lines)
    starts = sorted({event.start - 2 for event in result.events})
    assert starts == [first + period * trial + spacing * burst for trial in range(trials) for burst in range(rounds)]
    assert all(event.pileup for event in result.events) and len(result.events) == 4 * trials * rounds

    # the template words the bench writes are read by no event, in either pass
    settings.two_pass = 0
    for event in result.events:
        later = fm.separate(event, settings)[1]
        for time in (event.first_time, later.time - 64 * event.rev_index):
            assert 4 * ((64 - time) % 64) + 3 < free_word


def test_enable_trials_sweep_the_disable_across_the_hit():
    words = read_words("enable", "enable.hex")
    trials, _, ramp, bins, leaves, counted, ramp_start = words[:7]
    assert leaves == fm.RECORD_LEAVES and counted == fm.HIT_COUNTED and len(words) == 7 + 10 * trials
    assert ramp_start < counted
    offsets = {}
    for trial in range(trials):
        channel, start, stop, level, probe, later = words[7 + 10 * trial:13 + 10 * trial]
        assert probe < later and later - probe >= 2 * fm.ARM_DELAY - 8 and level > ramp
        offsets.setdefault(channel, []).append(stop - start)
    for sweep in offsets.values():
        assert sweep == sorted(sweep, reverse=True) and sweep[-1] < 0 and sweep[0] > fm.RECORD_LEAVES + 8
        assert all(offset in sweep for offset in range(fm.RECORD_LEAVES - 3, fm.RECORD_LEAVES + 4))
        assert all(offset in sweep for offset in range(fm.HIT_COUNTED - 1, fm.HIT_COUNTED + 2))
