import json
import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import correction  # noqa: E402
from model import histogram_model as hm  # noqa: E402
from model.histogram_model import HistogramUnit, ModelError  # noqa: E402

STATE_BLIND = correction.STATE_BLIND
STATE_SATURATED = correction.STATE_SATURATED
STATE_NORMAL = correction.STATE_NORMAL


def write(unit, *writes, tag=0):
    unit.send_packet(hm.write_packet(list(writes), tag))


def read(unit, *addresses, tag=0):
    unit.send_packet(hm.read_packet(list(addresses), tag))
    kind, words = unit.packets[-1]
    assert kind == "response"
    return [word & 0xFFFFFFFF for word in words[1:]]


def subframe(unit, levels=(0, 0, 0, 0), events=()):
    for _ in range(8):
        assert unit.shot(list(levels), events)
    return unit.readouts[-1]


def results(unit):
    return [words for kind, words in unit.packets if kind == "result"]


def state(readout, channel, level, bin_index):
    return readout.levels[channel][level][bin_index][0]


def single_level_rate(trials, count):
    idle = [0] * (hm.NUM_LEVELS - 1)
    states = [STATE_NORMAL] + [correction.STATE_UNUSED] * (hm.NUM_LEVELS - 1)
    return correction.merge(states, [correction.rate_fixed(trials, count)] + idle, [trials - count] + idle)[0]


# registers and inbound packets

def test_register_reset_values():
    unit = HistogramUnit()
    names = ["ID", "WINDOW", "DEAD_BINS", "FRAME_LEN", "LOW_RATE", "DUMP", "PIXEL_MASK3", "LEVELS", 0x0006]
    values = read(unit, *[hm.register_address(name) for name in names])
    assert values == [0x48490001, 1152, 4, 1, 0x100, 0, 0xFF, 0, 0]


def test_register_clamping_and_read_only():
    unit = HistogramUnit()
    write(unit, (hm.REG_WINDOW, 0), (hm.REG_DEAD_BINS, 9), (hm.REG_FRAME_LEN, 5000),
          (hm.REG_LOW_RATE, 0x12345), (hm.REG_PIXEL_MASK0, 0x1FF), (hm.REG_DUMP, 0xF),
          (hm.REG_ID, 0), (hm.REG_SUBFRAMES, 9), (0x0006, 1))
    values = read(unit, hm.REG_WINDOW, hm.REG_DEAD_BINS, hm.REG_FRAME_LEN, hm.REG_LOW_RATE,
                  hm.REG_PIXEL_MASK0, hm.REG_DUMP, hm.REG_ID, hm.REG_SUBFRAMES, 0x0006)
    assert values == [1, 8, 4096, 0xFFFF, 0xFF, 7, 0x48490001, 0, 0]
    write(unit, (hm.REG_WINDOW, 0xFFFFFFFF), (hm.REG_DEAD_BINS, 0))
    assert read(unit, hm.REG_WINDOW, hm.REG_DEAD_BINS) == [4095, 1]
    write(unit, (hm.REG_PIXEL_MASK0, 0x100))
    assert read(unit, hm.REG_PIXEL_MASK0) == [0x00]


@pytest.mark.parametrize("header, body, reason", [
    (5 << 60 | 1 << 52, [hm.REG_WINDOW << 32 | 100], "type 5"),
    (1 << 60 | 0 << 52, [hm.REG_WINDOW << 32 | 100], "L = 0"),
    (1 << 60 | 17 << 52, [hm.REG_WINDOW << 32 | 100] * 17, "L = 17"),
    (1 << 60 | 2 << 52, [hm.REG_WINDOW << 32 | 100], "tlast on word 1 of 2"),
    (1 << 60 | 1 << 52, [hm.REG_WINDOW << 32 | 100] * 2, "tlast on word 2 of 1"),
    (2 << 60 | 2 << 52, [hm.REG_ID << 32], "cut read"),
])
def test_malformed_packet_discarded(header, body, reason):
    unit = HistogramUnit()
    unit.send_packet([header] + body)
    assert unit.bad_packets == 1, reason
    assert unit.registers[hm.REG_WINDOW] == 1152
    assert unit.packets == []
    assert read(unit, hm.REG_BAD_PACKETS) == [1]


def test_packet_boundaries_follow_tlast():
    unit = HistogramUnit()
    unit.inbound(1 << 60 | 2 << 52, False)
    unit.inbound(hm.REG_WINDOW << 32 | 200, False)
    assert unit.registers[hm.REG_WINDOW] == 1152
    unit.inbound(hm.REG_DEAD_BINS << 32 | 2, True)
    assert (unit.registers[hm.REG_WINDOW], unit.registers[hm.REG_DEAD_BINS]) == (200, 2)


def test_response_packet_words():
    unit = HistogramUnit()
    unit.send_packet(hm.read_packet([hm.REG_ID, hm.REG_WINDOW], tag=0xBEEF))
    assert unit.packets == [("response", [0x302000000000BEEF, 0x0000000048490001, 0x0000000100000480])]


# events and histograms

def test_binning_mask_and_dropped_events():
    unit = HistogramUnit()
    write(unit, (hm.REG_PIXEL_MASK0, 0x7F))
    unit.stray([[0, 10, 0, 3], [1, 10, 0]])
    unit.shot([0, 0, 0, 0], [[0, 0x7FF, 2], [0, 0x7F8, 3], [0, 100, 7], [0, 100, 1, 1, 1153]])
    histogram = unit.channels[0].histograms[0]
    assert histogram[255] == 2
    assert sum(histogram) == 2
    counts = unit.channels[0].counts
    assert counts.pixel_events[2:4] == [1, 1]
    assert counts.dropped_events == 3 + 1 + 1
    assert unit.channels[1].counts.dropped_events == 1


def test_count_saturates_and_back_to_back_hits_add():
    unit = HistogramUnit()
    write(unit, (hm.REG_WINDOW, 4095), (hm.REG_FRAME_LEN, 3))
    unit.shot([0, 0, 0, 0], [[0, 80, 0, 1, 1], [0, 80, 1, 1, 2]])
    assert unit.channels[0].histograms[0][10] == 2
    for _ in range(16):
        unit.shot([0, 0, 0, 0], [[0, 80, 0, 4095]])
    assert unit.channels[0].histograms[0][10] == 65522
    unit.shot([0, 0, 0, 0], [[0, 80, 0, 4095]])
    assert unit.channels[0].histograms[0][10] == 65535


def test_too_many_events_for_window():
    unit = HistogramUnit()
    with pytest.raises(ModelError):
        unit.shot([0, 0, 0, 0], [[0, 80, 0, 1153]])



def levels_list(*counts):
    return list(counts) + [0] * (hm.NUM_LEVELS - len(counts))

# shots, sub-frames and frames

def test_case1_invalid_level_on_shot_3():
    unit = HistogramUnit()
    for shot in range(1, 9):
        levels = [0, 0, 7 if shot == 3 else 0, 0]
        unit.shot(levels, [[channel, 80, 0, 5] for channel in range(4)])
        assert len(unit.readouts) == (1 if shot == 8 else 0)
    readout = unit.readouts[0]
    channel2 = readout.counts[2]
    assert readout.shots[2] == levels_list(7)
    assert channel2.shots == levels_list(7)
    assert channel2.dropped_shots == 1
    assert channel2.dropped_events == 5
    assert channel2.pixel_events[0] == 35
    assert readout.counts[0].shots[0] == 8
    assert readout.counts[0].dropped_shots == 0


def test_shot_refused_while_window_open():
    unit = HistogramUnit()
    assert unit.shot([0, 0, 0, 0], time=0)
    assert not unit.shot([0, 0, 0, 0], [[0, 8, 0]], time=1152)
    assert unit.refused == [(1152, "window")]
    assert unit.shot([0, 0, 0, 0], time=1153)
    counts = unit.channels[0].counts
    assert (counts.shots[0], counts.dropped_shots, counts.dropped_events) == (2, 1, 1)


def test_shot_in_unspecified_readout_end_is_rejected():
    unit = HistogramUnit()
    for shot in range(8):
        unit.shot([0, 0, 0, 0], time=2000 * shot)
    close = 7 * 2000 + 1152
    with pytest.raises(ModelError):
        unit.shot([0, 0, 0, 0], time=close + 1050)
    assert unit.shot([0, 0, 0, 0], time=close + 1098)


def test_frame_accumulates_and_clears():
    unit = HistogramUnit()
    write(unit, (hm.REG_FRAME_LEN, 2))
    first = subframe(unit, events=[[0, 80, 0]])
    second = subframe(unit, (1, 1, 1, 1), [[0, 80, 0]])
    assert (first.shots[0], second.shots[0]) == (levels_list(8), levels_list(8, 8))
    assert second.counts[0].shots == levels_list(0, 8)
    assert (first.frame_last, second.frame_last) == (False, True)
    assert unit.channels[0].histograms[0][10] == 0
    assert unit.channels[0].fired == levels_list()
    third = subframe(unit)
    assert third.shots[0] == levels_list(8)
    assert [readout.sequence for readout in unit.readouts] == [0, 1, 2]


# correction, returns and power selection

def test_case2_stray_count_behind_strong_target_is_blind():
    unit = HistogramUnit()
    write(unit, (hm.REG_DEAD_BINS, 8))
    for shot in range(8):
        events = [[0, 800, pixel] for pixel in range(8) if (shot, pixel) != (7, 7)]
        if shot == 7:
            events.append([0, 848, 7])
        unit.shot([0, 0, 0, 0], events)
    readout = unit.readouts[0]
    assert readout.pixels[0] * readout.shots[0][0] == 64
    # bin 106: S = 63, D = 1, 8 x 1 < 64
    assert state(readout, 0, 0, 106) == STATE_BLIND
    assert readout.merged[0][106] == (0, 0, 0)
    assert [item.bin for item in readout.returns[0]] == [100]
    assert readout.returns[0][0].rate == single_level_rate(64, 63)


def power_scenario(bin50, bin200):
    unit = HistogramUnit()
    subframe(unit)
    assert unit.levels[0] == 1
    write(unit, (hm.REG_FRAME_LEN, 2))
    for level in range(2):
        counts = {50: bin50[level], 200: bin200[level]}
        for shot in range(8):
            events = []
            for bin_index, total in counts.items():
                share = total // 8 + (1 if shot < total % 8 else 0)
                events += [[0, bin_index * 8, pixel] for pixel in range(share)]
            unit.shot([level, 0, 0, 0], events)
    return unit, unit.readouts[-1]


def test_case3_power_uses_current_level_saturation_at_strongest_return():
    unit, readout = power_scenario((24, 64), (32, 40))
    assert readout.level_current[0] == 1
    # level 1 at bin 50: D = 64 <= h = 64
    assert state(readout, 0, 1, 50) == STATE_SATURATED
    assert state(readout, 0, 1, 200) == STATE_NORMAL
    # bin 200 about 0.816 (weights 32 and 24) against bin 50 about 0.470
    assert abs(readout.merged[0][200][0] / 4096 - 0.816) < 0.002
    assert abs(readout.merged[0][50][0] / 4096 - 0.470) < 0.002
    strongest = readout.returns[0][0]
    assert strongest.bin == 200
    assert strongest.level_sat >> 1 & 1 == 0
    assert readout.level_next[0] == 1


def test_case3_converse_steps_down():
    unit, readout = power_scenario((40, 64), (32, 40))
    # bin 50 about 0.981 (level 0 alone) against bin 200 about 0.816
    assert abs(readout.merged[0][50][0] / 4096 - 0.981) < 0.002
    strongest = readout.returns[0][0]
    assert strongest.bin == 50
    assert strongest.level_sat == 0b10
    assert readout.level_next[0] == 0
    assert unit.commands[-1][0] == 0


def test_case4_no_return_steps_up_from_0():
    unit = HistogramUnit()
    readout = subframe(unit)
    assert readout.returns[0] == []
    assert max(rate for rate, _sat, _level_sat in readout.merged[0]) == 0
    assert readout.level_current == [0, 0, 0, 0]
    assert readout.level_next == [1, 1, 1, 1]
    for _ in range(4):
        subframe(unit)
    assert unit.commands[-1] == [hm.NUM_LEVELS - 1] * 4
    assert read(unit, hm.REG_LEVELS) == [sum((hm.NUM_LEVELS - 1) << 3 * channel for channel in range(4))]


def test_case5_configuration_applied_whole_at_frame_start():
    unit = HistogramUnit()
    write(unit, (hm.REG_FRAME_LEN, 2))
    events = [[0, 80, 7], [0, 88, 0, 1, 500]]
    subframe(unit, events=events)
    write(unit, (hm.REG_PIXEL_MASK0, 0x0F), (hm.REG_WINDOW, 100))
    assert unit.pending.window == 100 and unit.pending.pixel_mask[0] == 0x0F
    assert unit.active.window == 1152 and unit.active.pixel_mask[0] == 0xFF
    old = subframe(unit, events=events)
    assert old.counts[0].pixel_events[7] == 8
    assert old.counts[0].dropped_events == 0
    assert old.pixels[0] == 8
    new = subframe(unit, events=events)
    assert unit.active.window == 100 and unit.active.pixel_mask[0] == 0x0F
    assert new.counts[0].pixel_events[7] == 0
    # the eighth shot's late event falls after its readout started
    assert new.counts[0].dropped_events == 15
    assert unit.channels[0].counts.dropped_events == 1
    assert new.pixels[0] == 4


def test_cut_write_packet_applies_nothing():
    unit = HistogramUnit()
    words = hm.write_packet([(hm.REG_WINDOW, 100), (hm.REG_PIXEL_MASK0, 0x0F)])
    unit.send_packet(words[:2])
    assert unit.pending.window == 1152 and unit.pending.pixel_mask[0] == 0xFF


def test_core_reset_discards_cut_inbound_packet():
    unit = HistogramUnit()
    write(unit, (hm.REG_WINDOW, 100))
    subframe(unit)
    words = hm.write_packet([(hm.REG_WINDOW, 200), (hm.REG_DEAD_BINS, 2)])
    unit.inbound(words[0], False)
    unit.inbound(words[1], False)
    unit.core_reset()
    unit.inbound(words[2], True)
    assert read(unit, hm.REG_WINDOW, hm.REG_DEAD_BINS, hm.REG_BAD_PACKETS, hm.REG_LEVELS, hm.REG_SUBFRAMES) == [
        1152, 4, 1, 0, 0]


def test_low_rate_and_dump_take_effect_at_next_readout():
    unit = HistogramUnit()
    write(unit, (hm.REG_FRAME_LEN, 2))
    subframe(unit)
    write(unit, (hm.REG_DUMP, 1), (hm.REG_LOW_RATE, 0))
    readout = subframe(unit)
    assert readout.dump_channel == 0
    assert len(results(unit)[-1]) == 149


def test_dr5_full_rate_window():
    unit = HistogramUnit()
    events = [[0, (cycle - 1) * 32 // 9, cycle % 8, 1, cycle] for cycle in range(1, 1153)]
    readout = subframe(unit, events=events)
    states = [entry[0] for entry in readout.levels[0][0]]
    assert set(states) <= {STATE_BLIND, STATE_SATURATED, STATE_NORMAL}
    assert readout.counts[0].pixel_events == [1152] * 8
    below = 8 * sum(1 for _channel, ts, _pixel, _count, _cycle in events if ts >> 3 < 4)
    assert 64 - below == -8
    assert readout.levels[0][0][4] == (STATE_BLIND, 0, 0)
    assert states[4] == STATE_BLIND
    assert all(0 <= rate <= 0xFFFF for rate, _sat, _level_sat in readout.merged[0])


def test_dr5_open_trials_cases():
    shots, pixels = 8, 8
    # D = 0: 64 counts below, blind
    assert correction.correct_level([16] * 4 + [0] + [0] * 507, shots, pixels, 4)[4][0] == STATE_BLIND
    # D = h and D < h with a full window, saturated
    assert correction.correct_level([64] + [0] * 511, shots, pixels, 4)[0][:2] == (STATE_SATURATED, 0xFFFF)
    assert correction.correct_level([90] + [0] * 511, shots, pixels, 4)[0][:2] == (STATE_SATURATED, 0xFFFF)
    # N = 0: unused
    assert correction.correct_level([5] * 512, 0, pixels, 4)[0] == (correction.STATE_UNUSED, 0, 0)


def test_dr5_saturated_count_marks_its_window():
    unit = HistogramUnit()
    write(unit, (hm.REG_WINDOW, 4095), (hm.REG_FRAME_LEN, 3))
    for _ in range(3):
        readout = subframe(unit, events=[[0, 800, 0, 3000]])
    assert unit.readouts[-1].frame_last
    states = [state(readout, 0, 0, bin_index) for bin_index in range(99, 106)]
    assert states[0] == STATE_NORMAL
    assert states[1:6] == [STATE_SATURATED] * 5
    assert readout.merged[0][100] == (0xFFFF, 1, 1)
    assert readout.returns[0][0].sat == 1


def test_dr6_merge_weight_is_open_trials_less_count():
    unit = HistogramUnit()
    write(unit, (hm.REG_FRAME_LEN, 2))
    for level, counts in enumerate(({100: 30, 200: 30}, {100: 64, 200: 63})):
        for shot in range(8):
            events = []
            for bin_index, total in counts.items():
                share = total // 8 + (1 if shot < total % 8 else 0)
                events += [[0, bin_index * 8, pixel] for pixel in range(share)]
            unit.shot([level, 0, 0, 0], events)
    readout = unit.readouts[-1]
    low = single_level_rate(64, 30)
    # bin 100: level 1 saturated drops out, merged is level 0 alone
    assert readout.merged[0][100] == (low, 0, 0b10)
    # bin 200: weights 34 and 1, merged stays near 0.73, not ln 64 / 2
    rate, sat, _level_sat = readout.merged[0][200]
    assert sat == 0
    assert 0.70 < rate / 4096 < 0.76


def ambient_events(shot, count_shots=4):
    return [[0, bin_index * 8, bin_index % 8] for bin_index in range(512)] if shot < count_shots else []


def test_dr7_ambient_alone_steps_up():
    unit = HistogramUnit()
    for shot in range(8):
        unit.shot([0, 0, 0, 0], ambient_events(shot))
    readout = unit.readouts[0]
    strongest = readout.returns[0][0]
    # plateau from bin 4 at -ln(1 - 4/48), about 0.087, with the mean just below
    assert strongest.bin == 4
    assert abs(strongest.rate / 4096 - 0.087) < 0.002
    assert strongest.rate - readout.mean[0] < 0x100
    assert readout.level_next[0] == 1


def test_dr7_return_over_ambient_holds():
    unit = HistogramUnit()
    for shot in range(8):
        unit.shot([0, 0, 0, 0], ambient_events(shot) + [[0, 300 * 8, pixel] for pixel in range(4)])
    readout = unit.readouts[0]
    strongest = readout.returns[0][0]
    assert strongest.bin == 300
    assert strongest.rate - readout.mean[0] >= 0x100
    assert readout.level_next[0] == 0


def test_dr8_wide_return_beside_weak_one():
    unit = HistogramUnit()
    wide = {100: 2, 101: 4, 102: 6, 103: 4, 104: 2, 110: 2}
    for shot in range(8):
        events = []
        for bin_index, total in wide.items():
            events += [[0, bin_index * 8, pixel] for pixel in range(total) if shot == 0]
        unit.shot([0, 0, 0, 0], events)
    readout = unit.readouts[0]
    # bin 102: -ln(1 - 6/58); bin 110: -ln(1 - 2/64)
    assert [item.bin for item in readout.returns[0]] == [102, 110]
    rates = [rate for rate, _sat, _level_sat in readout.merged[0]]
    assert sorted(range(512), key=lambda bin_index: -rates[bin_index])[:4] == [102, 103, 101, 104]


def test_dr8_returns_at_edges_and_ties():
    unit = HistogramUnit()
    bins = [0, 511, 10, 20, 30, 40, 50]
    events = [[0, bin_index * 8 + 7, 0] for bin_index in bins]
    events += [[0, 60 * 8, 0]] * 2
    events += [[1, 0, 0], [1, 4095, 0]]
    for shot in range(8):
        unit.shot([0, 0, 0, 0], events if shot == 0 else [])
    readout = unit.readouts[0]
    assert [item.bin for item in readout.returns[0]] == [60, 0, 10, 20]
    assert [item.bin for item in readout.returns[1]] == [0, 511]


def test_dr9_shot_during_readout_refused():
    unit = HistogramUnit()
    for shot in range(8):
        unit.shot([0, 0, 0, 0], time=2000 * shot)
    close = 7 * 2000 + 1152
    # 500 ns after the window closes is 562.5 clk_core cycles
    assert not unit.shot([1, 1, 1, 1], [[0, 80, 0]], time=close + 563)
    assert unit.refused == [(close + 563, "readout")]
    assert unit.readouts[0].shots[0] == levels_list(8)
    for shot in range(7):
        unit.shot([0, 0, 0, 0])
    assert len(unit.readouts) == 1
    unit.shot([0, 0, 0, 0])
    second = unit.readouts[1]
    assert second.shots[0] == levels_list(8)
    assert second.counts[0].dropped_shots == 1
    assert second.counts[0].dropped_events == 1


def test_dr14_first_hit_after_frame_clear_counts_one():
    unit = HistogramUnit()
    events = [[0, 77 * 8, 0, 1, 1152]]
    subframe(unit, events=events)
    unit.shot([0, 0, 0, 0], [[0, 77 * 8, 0, 1, 1]])
    assert unit.channels[0].histograms[0][77] == 1


# outbound stream

def test_result_packet_word_by_word():
    unit = HistogramUnit()
    write(unit, (hm.REG_DUMP, 0b001))
    for shot in range(8):
        events = [[0, 800, 0, 4]]
        if shot == 0:
            events.append([3, 8, 0])
        unit.shot([0, 1, 2, 7 if shot == 0 else 2], events)
    rate = single_level_rate(64, 32)
    words = results(unit)[0]
    expected = [0x494C000000000000]
    expected += [0] * 25 + [rate] + [0] * 102
    expected += [
        0x0000000080640000 | rate,
        0x0000000000000000,
        0x0000000000000020,
        0x0000000000000000,
        0x0000000000080000,
    ]
    expected += [0, 0, 0, 0, 0x0000008000800000]
    expected += [0, 0, 0, 0, 0x0000008008000000]
    expected += [0, 0, 0, 0, 0x0000808007000001]
    assert len(words) == 149
    for index, (got, want) in enumerate(zip(words, expected)):
        assert got == want, "word %d: %016x against %016x" % (index, got, want)


def test_stalled_outbound_drops_third_result_and_orders_response_first():
    unit = HistogramUnit()
    unit.stall()
    subframe(unit)
    subframe(unit)
    unit.send_packet(hm.read_packet([hm.REG_ID], 5))
    subframe(unit)
    assert unit.dropped_packets == 1
    unit.drain()
    kinds = [kind for kind, _words in unit.packets]
    assert kinds == ["result", "response", "result"]
    sequences = [words[0] >> 16 & 0xFFFF for kind, words in unit.packets if kind == "result"]
    assert sequences == [0, 1]
    assert read(unit, hm.REG_DROPPED_PACKETS, hm.REG_SUBFRAMES) == [1, 3]


def test_command_line(tmp_path, capsys):
    scenario = {"steps": [
        {"write": [["WINDOW", "0x100"]]},
        {"shot": {"levels": [0, 0, 0, 0], "events": [[0, 800, 0, 4]], "repeat": 8}},
        {"read": ["WINDOW"], "tag": 3},
    ]}
    path = tmp_path / "scenario.json"
    path.write_text(json.dumps(scenario))
    commands = tmp_path / "commands.txt"
    assert hm.main([str(path), "--commands", str(commands)]) == 0
    lines = capsys.readouterr().out.split()
    unit = hm.run_scenario(scenario)
    assert lines == ["%016x" % word for _kind, words in unit.packets for word in words]
    assert lines[-2:] == ["3010000000000003", "0000000100000100"]
    assert commands.read_text() == "248\n"
