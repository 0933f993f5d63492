# ==============================================================================
# test_model.py  Unit tests of the ULSC reference model
# ==============================================================================

import random

import pytest

import gen_cases
import ulsc_model as model
from ulsc_model import (ADDRESS_CMD_DROPS, ADDRESS_COMMANDS, ADDRESS_FRAME_ERRORS, ADDRESS_RANGE_DROPS,
                        ADDRESS_WINDOWS, DECERR, DITHER_SEED, OKAY, SLVERR, Config, Control, Line,
                        OamWrite, State, Ulsc, beat_power, find_first_path, pack_samples, process_window)

SPANS      = (32, 28, 24)
PATH_SETUP = Control(power_shift=0, alpha=0, peak_fraction=4, noise_fraction=8)


# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

def lanes(values, span=32, beyond=0):
    powers = [0] * 32
    for lane, value in values.items():
        powers[lane] = value
    for lane in range(span, 32):
        powers[lane] = beyond
    return powers


def window_lines(tuser, tdatas, gaps=None, last=True):
    gaps = gaps or {}
    lines = []
    for index, tdata in enumerate(tdatas):
        lines += [Line() for _ in range(gaps.get(index, 0))]
        lines.append(Line(1, 1, int(last and index == len(tdatas) - 1), tuser, tdata))
    return lines


def sync_line():
    return Line(1, 1, 1, 0, 0)


def flat_window(power_root):
    return [pack_samples([(power_root, 0)] + [(0, 0)] * 7)] * 32


def enabled_block(span=32, **fields):
    block = Ulsc(span)
    config = Config(**{"target": 40, "enable": 1, "sir_target": 8, "sir_floor": 1,
                       "ss_step": 1, "ss_period": 1, **fields})
    block.config[0] = config.to_entry()
    block.control = Control(0, 0, 4, 8).to_word()
    return block


def path_window():
    powers = lanes({12: 4000, 13: 9000, 14: 5000})
    rng = random.Random(1)
    return [pack_samples(gen_cases.samples_for_power(rng, power)) for power in powers]


# ------------------------------------------------------------------------------
# Power and noise scale
# ------------------------------------------------------------------------------

def test_full_scale_power():
    tdata = pack_samples([(-512, -512)] * 8)
    assert model.raw_power(tdata) == 4_194_304
    assert beat_power(tdata, 0) == 65535
    assert beat_power(tdata, 7) == 32768


def test_power_fields():
    tdata = pack_samples([(3, -4)] + [(0, 0)] * 6 + [(-1, 2)])
    assert model.beat_samples(tdata)[0] == (3, -4)
    assert model.beat_samples(tdata)[7] == (-1, 2)
    assert model.raw_power(tdata) == 25 + 5
    assert beat_power(tdata, 1) == 15


def test_noise_scale():
    assert [model.noise_scale(span) for span in (32, 28, 24)] == [32, 37, 43]


def test_exact_power_samples():
    rng = random.Random(3)
    for power in list(range(0, 2000)) + [65535, 65534, 32767, 4095, 12345]:
        samples = gen_cases.samples_for_power(rng, power)
        assert model.raw_power(pack_samples(samples)) == power


# ------------------------------------------------------------------------------
# First path edge cases at each span
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("span", SPANS)
def test_rising_edge(span):
    powers = lanes({9: 1, 10: 3000, 11: 6000, 12: 8999, 13: 7000, 14: 4000}, span)
    result = find_first_path(powers, PATH_SETUP, span)
    assert (result.first, result.peak_lane, result.peak) == (10, 12, 8999)
    assert result.denominator <= 0
    assert result.offset == 0
    assert result.position == 40


@pytest.mark.parametrize("span", SPANS)
def test_rising_edge_into_last_lane(span):
    last = span - 1
    powers = lanes({last - 2: 3000, last - 1: 6000, last: 8999}, span, beyond=65535)
    result = find_first_path(powers, PATH_SETUP, span)
    assert (result.first, result.offset, result.position) == (last - 2, 0, 4 * (last - 2))


@pytest.mark.parametrize("span", SPANS)
def test_rising_edge_as_neighbours(span):
    powers = lanes({9: 3000, 10: 6000, 11: 8999, 16: 12000}, span)
    result = find_first_path(powers, PATH_SETUP, span)
    assert (result.first, result.denominator, result.offset) == (10, 1, 2)


@pytest.mark.parametrize("span", SPANS)
def test_peak_at_lane_zero(span):
    powers = lanes({0: 20000, 1: 19000, 2: 3000}, span)
    result = find_first_path(powers, PATH_SETUP, span)
    assert (result.first, result.peak_lane, result.offset, result.position) == (0, 0, 0, 0)
    assert model.interpolation_offset(5, 0, 20000, 19000, span) == 2


@pytest.mark.parametrize("span", SPANS)
def test_peak_at_last_lane(span):
    last = span - 1
    powers = lanes({last - 1: 5000, last: 20000}, span, beyond=65535)
    result = find_first_path(powers, PATH_SETUP, span)
    assert (result.first, result.peak_lane, result.offset) == (last, last, 0)
    assert result.position == 4 * (span - 1)

    powers = lanes({**{lane: 3000 for lane in range(32)}, last - 1: 6000, last: 9000}, span)
    result = find_first_path(powers, PATH_SETUP, span)
    assert (result.first, result.offset, result.position) == (last, 0, 4 * last)
    assert model.interpolation_offset(5, 6000, 9000, 0, span) == -1


@pytest.mark.parametrize("span", SPANS)
def test_equal_peaks(span):
    powers = lanes({4: 2000, 5: 12000, 6: 6000, 15: 12000}, span)
    result = find_first_path(powers, PATH_SETUP, span)
    assert (result.peak, result.peak_lane, result.first, result.offset) == (12000, 5, 5, 1)

    powers = lanes({0: 9000, span - 1: 9000}, span)
    result = find_first_path(powers, PATH_SETUP, span)
    assert (result.peak_lane, result.first, result.position) == (0, 0, 0)


@pytest.mark.parametrize("span", SPANS)
def test_threshold_above_every_lane(span):
    powers = lanes({lane: 1000 for lane in range(32)}, span)
    result = find_first_path(powers, PATH_SETUP, span)
    assert result.threshold > result.peak
    assert (result.no_path, result.position) == (True, 0)


@pytest.mark.parametrize("span", SPANS)
def test_full_scale_saturated_window(span):
    beats = [pack_samples([(-512, -512)] * 8)] * 32
    new, result = process_window(beats, [0] * 32, PATH_SETUP, span)
    assert new[:span] == [65535] * span
    assert new[span:] == [0] * (32 - span)
    assert result.noise == 65535
    assert (result.no_path, result.position) == (True, 0)


@pytest.mark.parametrize("span", SPANS)
def test_all_zero_window(span):
    new, result = process_window([0] * 32, [0] * 32, PATH_SETUP, span)
    assert (result.peak, result.noise, result.threshold) == (0, 0, 0)
    assert (result.no_path, result.position) == (True, 0)


@pytest.mark.parametrize("span", SPANS)
def test_lanes_beyond_span_ignored(span):
    powers = lanes({}, span, beyond=65535)
    result = find_first_path(powers, PATH_SETUP, span)
    assert result.no_path
    new, _ = process_window([pack_samples([(255, 0)] + [(0, 0)] * 7)] * 32, [7] * 32, PATH_SETUP, span)
    assert new[span:] == [0] * (32 - span)


# ------------------------------------------------------------------------------
# Interpolation comparisons
# ------------------------------------------------------------------------------

KNOWN_OFFSETS = [
    # ym, y0, yp, offset
    (1000, 1250, 1100,  1),
    (1100, 1250, 1000, -1),
    (1000, 1253, 1101,  0),
    (1101, 1253, 1000,  0),
    (1000, 1350, 1300,  2),
    (1300, 1350, 1000, -2),
    (1000, 1118, 1101,  1),
    (1101, 1118, 1000, -1),
    (1000, 1008, 1007,  2),
    (1007, 1008, 1000, -2),
    (1000, 1050, 1100,  0),
    (1000, 1200, 1000,  0),
    (1000, 1001, 1500,  0),
    (0,    3000, 6000,  0),
]


def check_known_offsets(offset_function):
    for ym, y0, yp, offset in KNOWN_OFFSETS:
        got = offset_function(8, ym, y0, yp, 32)
        assert got == offset, f"({ym}, {y0}, {yp}) gave {got}, expected {offset}"


def test_known_offsets():
    check_known_offsets(model.interpolation_offset)


def test_known_offsets_catch_a_broken_comparison(monkeypatch):
    def broken(first, ym, y0, yp, span):
        numerator   = yp - ym
        denominator = 2 * y0 - ym - yp
        if first in (0, span - 1) or denominator <= 0 or 4 * abs(numerator) <= denominator:
            return 0
        step = 1 if 4 * abs(numerator) <= 3 * denominator else 2
        return step if numerator > 0 else -step

    monkeypatch.setattr(model, "interpolation_offset", broken)
    with pytest.raises(AssertionError):
        check_known_offsets(model.interpolation_offset)


@pytest.mark.parametrize("span", SPANS)
def test_generated_first_path_scenarios(span):
    for name, powers, expected in gen_cases.first_path_scenarios(span):
        result = find_first_path(powers, PATH_SETUP, span)
        if expected[2] is None:
            assert (result.no_path, result.first) == expected[:2], name
        else:
            assert (result.no_path, result.first, result.offset) == expected, name


# ------------------------------------------------------------------------------
# Dither
# ------------------------------------------------------------------------------

def average_noise_lane(windows, alpha=7):
    powers = [100] * 32
    powers[5] = 2000
    profile  = [0] * 32
    register = DITHER_SEED
    samples  = []
    for index in range(windows):
        profile  = model.update_profile(profile, powers, register, alpha, 32)
        register = model.dither_step(register)
        if index >= windows // 2:
            samples.append(profile[20])
    return sum(samples) / len(samples), profile


def test_dither_lifts_noise_lane():
    average, profile = average_noise_lane(2000)
    assert 90 <= average <= 110
    assert 1900 <= profile[5] <= 2000


def test_plain_shift_sticks_at_zero(monkeypatch):
    monkeypatch.setattr(model, "dither_lane", lambda register, lane, alpha: 0)
    average, profile = average_noise_lane(2000)
    assert average == 0
    assert profile[5] > 1800


def test_update_stays_between_old_and_new():
    rng = random.Random(7)
    register = DITHER_SEED
    for _ in range(500):
        alpha = rng.randint(0, 7)
        old   = [rng.randint(0, 65535) for _ in range(32)]
        power = [rng.randint(0, 65535) for _ in range(32)]
        new   = model.update_profile(old, power, register, alpha, 32)
        for lane in range(32):
            assert min(old[lane], power[lane]) <= new[lane] <= max(old[lane], power[lane])
        register = model.dither_step(register)


def test_dither_register():
    seed = format(DITHER_SEED, "032b")
    feedback = int(seed[0]) ^ int(seed[31 - 21]) ^ int(seed[31 - 1]) ^ int(seed[31])
    assert model.dither_step(DITHER_SEED) == int(seed[1:] + str(feedback), 2)
    assert model.dither_lane(0x0000_0180, 7, 7) == 3
    assert model.dither_lane(0xFFFF_FFFF, 3, 0) == 0
    assert model.dither_lane(0x0000_0080, 1, 7) == 0x40
    assert model.dither_lane(0x0000_0001, 1, 7) == 0


# ------------------------------------------------------------------------------
# Loop decision
# ------------------------------------------------------------------------------

def result_at(position, peak=1000, noise=10, no_path=False):
    return model.PathResult(peak, 0, 0, noise, 0, position // 4, no_path, 0, 0, 0, position)


def test_ss_period_average():
    config = Config(target=40, enable=1, sir_target=0, sir_floor=0, ss_step=2, ss_period=2)
    first  = model.loop_decide(config, State(), result_at(41))
    assert (first.ss, first.sent.acc, first.sent.count) == (model.SS_HOLD, 1, 1)
    second = model.loop_decide(config, first.sent, result_at(41))
    assert (second.ss, second.sent.acc, second.sent.count) == (model.SS_ADVANCE, 0, 0)
    retard = model.loop_decide(config, first.sent, result_at(36))
    assert retard.ss == model.SS_RETARD
    hold   = model.loop_decide(config, first.sent, result_at(40))
    assert hold.ss == model.SS_HOLD


def test_sir_floor_and_no_path_hold():
    config = Config(target=0, enable=1, sir_target=40, sir_floor=20, ss_step=1, ss_period=1)
    low = model.loop_decide(config, State(), result_at(100, peak=49, noise=10))
    assert (low.sir_low, low.ss, low.tpc_up, low.sent.count) == (True, model.SS_HOLD, True, 0)
    none = model.loop_decide(config, State(), result_at(0, peak=5, noise=10, no_path=True))
    assert (none.sir_low, none.ss, none.tpc_up) == (False, model.SS_HOLD, True)
    good = model.loop_decide(config, State(), result_at(100, peak=100, noise=10))
    assert (good.sir_low, good.ss, good.tpc_up) == (False, model.SS_ADVANCE, False)


def test_totals_wrap():
    config = Config(target=0, enable=1, sir_target=0, sir_floor=0, ss_step=1, ss_period=1)
    state  = State(ss_total=127, tpc_total=-128, window_count=255)
    sent   = model.loop_decide(config, state, result_at(8)).sent
    assert (sent.ss_total, sent.tpc_total, sent.window_count) == (-128, 127, 0)


def test_state_entry_layout():
    state = State(acc=-5, count=3, ss_total=-2, tpc_total=7, last_position=100, last_no_path=1,
                  window_count=200, last_dropped=1)
    entry = state.to_entry()
    assert entry == 0x0001_C8E4_07FE_3FFB
    assert State.from_entry(entry) == state
    assert model.command_word(239, model.SS_RETARD, True, False, True, 13) == 0xEFAD


# ------------------------------------------------------------------------------
# Command FIFO and the drop rule
# ------------------------------------------------------------------------------

def stalled_run(windows, ready_line, **fields):
    block = enabled_block(**fields)
    lines = [sync_line()]
    for _ in range(windows):
        lines += window_lines(0, path_window())
    lines += [Line() for _ in range(ready_line + 1 - len(lines))]
    for index, line in enumerate(lines):
        line.tready = int(index >= ready_line)
    return block.run(lines)


def test_latency_with_ready():
    block = stalled_run(3, 0)
    assert block.latencies() == [16, 16, 16]
    assert [window.e0 for window in block.windows] == [33, 65, 97]


def test_drop_rule():
    block = stalled_run(7, 300, ss_period=4)
    windows = block.windows
    assert [window.dropped for window in windows] == [False] * 4 + [True] * 3
    assert block.counters[ADDRESS_CMD_DROPS] == 3
    assert block.counters[ADDRESS_COMMANDS] == 4
    assert [word & 7 for word in block.commands()] == [0, 1, 2, 3]
    assert [window.accept_edge for window in block.accepted] == [301, 302, 303, 304]

    # Dropped windows keep the loop values read
    fourth = State.from_entry(windows[3].decision.sent.to_entry())
    state  = State.from_entry(block.state[0])
    assert (state.acc, state.count, state.ss_total, state.tpc_total) == \
           (fourth.acc, fourth.count, fourth.ss_total, fourth.tpc_total)
    assert (state.acc, state.count, state.ss_total) == (0, 0, 1)
    assert state.last_dropped == 1
    assert state.window_count == 7


def test_drop_decided_after_e13():
    e0_fifth = 5 * 32 + 1
    kept = stalled_run(5, e0_fifth + 12)
    assert kept.windows[4].dropped is False
    assert [word & 7 for word in kept.commands()] == [0, 1, 2, 3, 4]
    dropped = stalled_run(5, e0_fifth + 13)
    assert dropped.windows[4].dropped is True
    assert len(dropped.commands()) == 4


def test_late_commands_in_order():
    block = stalled_run(6, 250)
    assert [window.e0 for window in block.accepted] == sorted(window.e0 for window in block.accepted)
    later = stalled_run(6, 0)
    assert [word & 0xFFF8 for word in block.commands()] == [word & 0xFFF8 for word in later.commands()][:4]


def test_disabled_user_logs_but_sends_nothing():
    block = enabled_block(enable=0)
    block.run([sync_line()] + window_lines(0, path_window()))
    assert block.commands() == []
    assert block.state[0] == 0
    assert block.log[0] != 0
    assert block.counters[ADDRESS_WINDOWS] == 1


def test_restart_uses_zero_state():
    block = enabled_block(restart=1)
    block.state[0] = State(acc=50, count=0, ss_total=9, tpc_total=9, window_count=9).to_entry()
    block.run([sync_line()] + window_lines(0, path_window()))
    state = State.from_entry(block.state[0])
    assert (state.ss_total, state.window_count) in ((1, 1), (-1, 1), (0, 1))
    assert abs(state.tpc_total) == 1


# ------------------------------------------------------------------------------
# Framing
# ------------------------------------------------------------------------------

def test_framing_errors_and_range():
    block = enabled_block()
    good  = path_window()
    lines = window_lines(0, good[:13])
    lines += window_lines(0, good)
    lines += window_lines(0, good[:20])
    lines += window_lines(0, good + good[:1])
    lines += window_lines(0, good * 3)
    lines += window_lines(0, good[:17], last=False) + window_lines(1, good[17:])
    lines += window_lines(6 << 6, good)
    lines += window_lines(5 << 3, good)
    lines += window_lines(7 << 6, good[:5])
    lines += window_lines(0, good, gaps={3: 2, 31: 5})
    block.run(lines)
    assert block.counters[ADDRESS_FRAME_ERRORS] == 5
    assert block.counters[ADDRESS_RANGE_DROPS] == 2
    assert block.counters[ADDRESS_WINDOWS] == 2
    assert [window.first_line for window in block.windows] == [13, len(lines) - 39]


def test_idle_tlast_ignored():
    block  = enabled_block()
    window = window_lines(0, path_window(), gaps={10: 1})
    window[10].tlast = 1
    window[10].tuser = 0x1FF
    block.run([sync_line(), Line(1, 0, 1, 0, 0)] + window)
    assert block.counters[ADDRESS_WINDOWS] == 1
    assert block.counters[ADDRESS_FRAME_ERRORS] == 0


# ------------------------------------------------------------------------------
# OAM
# ------------------------------------------------------------------------------

def test_responses():
    assert model.response(0x0000, False) == OKAY
    assert model.response(0x0000, True) == SLVERR
    assert model.response(0x0010, True) == OKAY
    assert model.response(0x0020, True) == SLVERR
    assert model.response(0x0028, False) == DECERR
    assert model.response(0x1002, False) == SLVERR
    assert model.response(0x2000, True) == SLVERR
    assert model.response(0x2400, False) == DECERR
    assert model.response(0x7FFC, True) == OKAY
    assert model.response(0x8000, False) == DECERR


def test_masked_profile_write():
    block = Ulsc(32)
    block.write_word(gen_cases.profile_address(3, 9, 1), 0x1234_5678, 0x6)
    assert block.profile[9][3 + 16] == 0x5600
    assert block.profile[9][3 + 24] == 0x0034
    assert block.read_word(gen_cases.profile_address(3, 9, 1)) == 0x0034_5600


def test_control_write_masks_unlisted_bits():
    block = Ulsc(32)
    assert block.read_word(0x0010) == 0x000C0836
    block.write_word(0x0010, 0xFFFF_FFFF, 0x2)
    assert block.read_word(0x0010) == 0x000C0F36


def test_state_write_in_flight_lands_after_write_back():
    window = path_window()
    lines  = [sync_line()] + window_lines(0, window) + [Line() for _ in range(100)]
    value  = State(acc=7, count=0, ss_total=33, tpc_total=-3, window_count=90).to_entry()
    held   = enabled_block()
    held.run(lines, [OamWrite(33 + 3, 0x1800, value & 0xFFFFFFFF, 0xF)])
    assert held.oam_writes[0].applied == 33 + 15
    assert held.state[0] & 0xFFFFFFFF == value & 0xFFFFFFFF
    assert held.state[0] >> 32 != 0

    before = enabled_block()
    before.write_word(0x1800, value & 0xFFFFFFFF, 0xF)
    before.run(lines)
    assert State.from_entry(before.state[0]).ss_total in (32, 33, 34)


def test_held_write_of_a_disabled_user_lands_at_e15():
    lines = [sync_line()] + window_lines(0, path_window()) + [Line() for _ in range(100)]
    value = State(acc=-5, count=2, ss_total=4, tpc_total=-9, window_count=17).to_entry()
    block = enabled_block(enable=0)
    block.run(lines, [OamWrite(33 + 2, 0x1800, value & 0xFFFFFFFF, 0xF)])
    assert block.oam_writes[0].applied == 33 + 15
    assert block.state[0] == value & 0xFFFFFFFF


@pytest.mark.parametrize("failing", ["early", "late", "tag"])
def test_write_after_a_failed_window_is_not_held(failing):
    window = path_window()
    if failing == "early":
        bad = window_lines(0, window[:20])
    elif failing == "late":
        bad = window_lines(0, window + window[:8])
    else:
        bad = window_lines(0, window[:17], last=False) + window_lines(1, window[17:])
    lines = [sync_line()] + bad + [Line() for _ in range(100)]
    e0    = len(bad) + 1
    block = enabled_block()
    block.run(lines, [OamWrite(e0 + 1, 0x1800, 0x1234_5678, 0xF),
                      OamWrite(e0 + 70, gen_cases.profile_address(2, 0), 0x0BAD_F00D, 0xF)])
    assert [write.applied for write in block.oam_writes] == [e0 + 1, e0 + 70]
    assert block.state[0] == 0x1234_5678
    assert block.read_word(gen_cases.profile_address(2, 0)) == 0x0BAD_F00D
    assert block.counters[ADDRESS_FRAME_ERRORS] == 1


def test_oam_inflight_covers_held_writes_without_write_back():
    case  = gen_cases.case_oam_inflight(32)
    block = case.simulate()
    without = []
    for write in block.oam_writes:
        user = model.entry_user(write.address)
        if model.decode(write.address) not in ("state", "profile"):
            continue
        failed = [end for end in block.bad_ends if 0 <= write.cycle - end[2] <= 15]
        window = [window for window in block.windows if window.user == user and 0 <= write.cycle - window.e0 <= 14]
        if failed or (window and not window[0].config.enable):
            without.append(write.address)
    assert len([address for address in without if model.decode(address) == "state"]) >= 4
    assert len([address for address in without if model.decode(address) == "profile"]) >= 4
    finals = {entry[0] for entry in case.final}
    assert all(address in finals for address in without if model.decode(address) == "profile")


def test_read_expectation_spans_write_back():
    block = enabled_block()
    block.run([sync_line()] + window_lines(0, path_window()) + [Line() for _ in range(100)])
    before, after = block.read_expectation(0x1800 + 4, 33 + 2)
    assert (before, after) == (0, block.state[0] >> 32)


# ------------------------------------------------------------------------------
# Generated files
# ------------------------------------------------------------------------------

def test_case_files(tmp_path):
    for span in (32, 24):
        case = gen_cases.case_first_path(span)
        case.simulate()
        case.write(tmp_path / str(span))
        folder = tmp_path / str(span) / "first_path"
        widths = {"counts": 8, "stream": 43, "commands": 4, "setup": 13, "oam": 43, "final": 20}
        counts = (folder / "counts.hex").read_text().splitlines()[1:]
        for index, (name, width) in enumerate(widths.items()):
            text = (folder / f"{name}.hex").read_text().splitlines()
            assert text[0] == gen_cases.HEADER
            assert all(len(line) == width for line in text[1:])
            if name != "counts":
                assert int(counts[index - 1], 16) == len(text) - 1


def test_generation_is_deterministic(tmp_path):
    for attempt in ("one", "two"):
        case = gen_cases.case_malformed(28)
        case.simulate()
        case.write(tmp_path / attempt)
    for name in ("stream", "commands", "final"):
        one = (tmp_path / "one" / "malformed" / f"{name}.hex").read_text()
        two = (tmp_path / "two" / "malformed" / f"{name}.hex").read_text()
        assert one == two
