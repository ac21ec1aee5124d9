# ----------------------------------------------------------------------------
# test_model.py : hand-worked checks of the reference model
# ----------------------------------------------------------------------------
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import gen_cases                                              # noqa: E402
import hist_model as hm                                       # noqa: E402
from hist_model import HistModel, ModelError                  # noqa: E402


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
def started(band, windows=0, config=None, stage_entries=8, threshold=1):
    """Model past the dropped first subframe, expecting band next."""
    model = HistModel(stage_entries=stage_entries)
    model.write(hm.REG_PEAK_THRESHOLD, threshold)
    for partition in range(hm.PARTITIONS):
        for macropixel in range(hm.MACROPIXELS):
            model.set_window(partition, band, macropixel, windows)
    if config is not None:
        model.write(hm.REG_CONFIG, config)
    assert model.slot(((band - 1) % 8) * 4, {}, sf_end=True) == "dropped"
    assert model.gap() == []
    return model


def by_key(records):
    table = {}
    for record in records:
        fields = hm.decode_record(record)
        key = (fields["partition"], fields["macropixel"], fields["kind"], fields.get("rank"))
        table[key] = fields
    return table


def config_value(width_code, height_code, roi=0, bw=0):
    return width_code | (height_code << 2) | (roi << 4) | (bw << 12)


# ----------------------------------------------------------------------------
# Slot filter
# ----------------------------------------------------------------------------
def test_first_subframe_after_reset_is_dropped_without_error():
    model = HistModel()
    assert model.slot(5, {0: 10}, sf_end=True) == "dropped"
    assert model.gap() == []
    assert model.read(hm.REG_PROTOCOL_ERRORS) == 0
    assert model.read(hm.REG_STATUS) == (1 << 3) | 2


def test_out_of_step_subframe_reloads_expected_band():
    model = started(3)
    assert model.slot(4 * 5, {}, sf_end=False) == "dropped"
    assert model.slot(4 * 3, {}, sf_end=True) == "dropped"
    model.gap()
    assert model.read(hm.REG_PROTOCOL_ERRORS) == 1
    assert model.read(hm.REG_STATUS) & 7 == 6


def test_wrong_band_slot_inside_accepted_subframe():
    model = started(3)
    assert model.slot(12) == "accepted"
    assert model.slot(20) == "dropped"
    assert model.slot(13, sf_end=True) == "accepted"
    assert model.slot(14) == "overrun"
    assert model.slot(14) == "overrun"
    model.gap()
    assert model.read(hm.REG_PROTOCOL_ERRORS) == 1
    assert model.read(hm.REG_OVERRUNS) == 2
    assert model.read(hm.REG_PERF_SLOTS) == 2
    assert model.read(hm.REG_IRQ_STATUS) == hm.IRQ_SF_DONE | hm.IRQ_PROTOCOL | hm.IRQ_OVERRUN


# ----------------------------------------------------------------------------
# Mapping of every shape
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("width,height,row,aligned,expected", [
    (4, 4, 3, 31, 7),
    (2, 4, 0, 15, 7),
    (2, 4, 0, 16, None),
    (4, 2, 1, 15, 3),
    (4, 2, 2, 0, 4),
    (1, 2, 3, 3, 7),
    (2, 1, 0, 3, 1),
    (2, 1, 2, 2, 5),
    (4, 1, 3, 4, 7),
    (1, 1, 1, 2, None),
])
def test_macropixel_of(width, height, row, aligned, expected):
    assert hm.macropixel_of(width, height, row, aligned) == expected


def test_bank_address_covers_every_word_once():
    for height in (4, 2, 1):
        seen = set()
        for macropixel in range(8):
            for word in range(256):
                seen.add(hm.bank_address(height, macropixel, word))
        assert len(seen) == 4 * 512


def test_r4_flat_shape_spreads_over_four_banks():
    # 2x1 on rows 0 and 2: macropixels 0, 1 (row 0) and 4, 5 (row 2)
    assert hm.bank_address(1, 0, 10) == (0, 5)
    assert hm.bank_address(1, 0, 11) == (1, 5)
    assert hm.bank_address(1, 5, 10) == (2, 261)
    assert hm.bank_address(1, 5, 11) == (3, 261)


def test_r4_flat_shape_reaches_four_updates_per_cycle():
    model = started(0, config=config_value(1, 0))
    slots = 40
    for index in range(slots):
        row = 0 if index % 2 == 0 else 2
        events = {}
        for partition in range(4):
            base = 32 * partition
            events.update({base: 20, base + 1: 22, base + 2: 20, base + 3: 22})
        model.slot(row, events, sf_end=index == slots - 1)
    records = model.gap()
    assert model.read(hm.REG_PERF_UPDATES) == 16 * slots
    assert model.read(hm.REG_PERF_SLOTS) == slots
    table = by_key(records)
    assert table[(0, 0, "summary", None)]["drops"] == 0
    assert table[(0, 4, "peak", 0)]["count"] == slots // 2


def test_shape_code_three_is_four():
    assert hm.decode_config(0xF) == hm.decode_config(0xA)


def test_config_is_staged_until_gap_end():
    model = started(2)
    model.write(hm.REG_CONFIG, config_value(0, 0, 4, 1))
    assert model.read(hm.REG_CONFIG) == 0x1040
    assert model.read(hm.REG_CONFIG_ACTIVE) == 0xA
    model.slot(8, {0: 5}, sf_end=True)
    model.gap()
    assert model.read(hm.REG_CONFIG_ACTIVE) == 0x1040


# ----------------------------------------------------------------------------
# Bin arithmetic and window ends (R10)
# ----------------------------------------------------------------------------
def test_r10_high_window_does_not_wrap():
    assert hm.bin_of(100, 3900, 0) is None
    assert hm.bin_of(3910, 3900, 0) == 10


def test_r10_range_ends():
    assert hm.bin_of(4095, 3584, 0) == 511
    assert hm.bin_of(3583, 3584, 0) is None
    assert hm.bin_of(611, 100, 0) == 511
    assert hm.bin_of(612, 100, 0) is None
    assert hm.bin_of(1123, 100, 1) == 511
    assert hm.bin_of(1124, 100, 1) is None
    assert hm.bin_of(4095, 0, 3) == 511


def test_r10_early_peak_clamps_to_zero():
    assert hm.rebalance(0, 20, 32, 0) == 0


def test_r10_late_peak_clamps_to_limit():
    assert hm.rebalance(3584, 4095, 32, 0) == 3584
    assert hm.rebalance(3000, 3200, 32, 1) == 3072


def test_window_steps_and_wraps():
    assert hm.rebalance(0, None, 32, 0) == 256
    assert hm.rebalance(3500, None, 32, 0) == 3584
    assert hm.rebalance(3584, None, 32, 0) == 0
    assert hm.rebalance(3900, None, 32, 0) == 0
    assert hm.rebalance(2048, None, 32, 1) == 2560
    assert hm.rebalance(3072, None, 32, 1) == 0
    assert hm.rebalance(0, None, 32, 3) == 0


def test_wrap_then_find_target_at_1000():
    model = started(7)
    model.set_window(0, 7, 0, 3584)
    windows = []
    for visit in range(5):
        events = {lane: 1000 for lane in range(4)}
        for index in range(8):
            model.slot(28 + index % 4, events, sf_end=index == 7)
        records = model.gap()
        windows.append(model.window(0, 7, 0))
        table = by_key(records)
        assert table[(0, 0, "summary", None)]["frame"] == visit
        model.slot(24, {}, sf_end=True)
        model.gap()
    assert windows == [0, 256, 512, 968, 968]


# ----------------------------------------------------------------------------
# Peak search and records
# ----------------------------------------------------------------------------
def test_local_maximum_rule():
    hist = [0] * 512
    hist[0] = 20
    hist[10] = 20
    hist[11] = 20
    hist[511] = 17
    hist[300] = 15
    assert hm.local_maxima(hist, 16) == [(0, 20), (10, 20), (511, 17)]


def test_all_zero_histogram_has_no_peak():
    assert hm.find_peaks([0] * 512, 0) == []


def test_two_largest_with_ties_to_lower_bin():
    hist = [0] * 512
    hist[40] = 30
    hist[90] = 30
    hist[200] = 30
    hist[300] = 12
    assert hm.find_peaks(hist, 1) == [(40, 30), (90, 30)]


def test_tie_decides_reported_time():
    # Must fail with HIST_MODEL_FAULT=tie
    model = started(1, windows=1000, config=config_value(2, 2, 0, 1), threshold=4)
    for index in range(4):
        model.slot(4 + index, {0: 1010, 1: 1010, 2: 1200, 3: 1200}, sf_end=index == 3)
    table = by_key(model.gap())
    assert table[(0, 0, "peak", 0)]["time"] == 1010
    assert table[(0, 0, "peak", 1)]["time"] == 1200
    assert model.window(0, 1, 0) == 1010 - 32


def test_peak_record_layout():
    record = hm.peak_record(3, 2, 5, 1, 0x1234, 0xABC, 0x42)
    assert record == 0x5D600123_4ABC0042


def test_summary_record_layout():
    record = hm.summary_record(7, 3, 7, 2, 0xFFFF, 0xFFF, 0xFFFF)
    assert record == 0xBFE00FFF_FFFFFFFF
    assert hm.summary_record(0, 0, 0, 0, 0, 0, 0) == 0x8000000000000000


# ----------------------------------------------------------------------------
# Staging
# ----------------------------------------------------------------------------
def staged(model, partition, bank):
    return [(entry["address"], entry["lo"], entry["hi"])
            for entry in model.parts[partition].staging[bank]]


def test_r1_repeated_word_keeps_every_count():
    model = started(0, windows=0)
    for index, time in enumerate((100, 300, 100, 300, 500, 100)):
        model.slot(index % 4, {0: time}, sf_end=index == 5)
    table = by_key(model.gap())
    assert table[(0, 0, "peak", 0)]["time"] == 100
    assert table[(0, 0, "peak", 0)]["count"] == 3


def test_r2_issued_entry_takes_no_match():
    model = started(0, windows=0, stage_entries=4)
    model.slot(0, {0: 100})
    model.slot(1, {0: 100})
    model.idle(3)
    assert staged(model, 0, 0) == [(50, 1, 0)]
    # entry issued at the edge the second update arrives, so it allocates anew
    model.idle(1)
    assert staged(model, 0, 0) == [(50, 1, 0)]
    assert model.parts[0].banks[0][50] == [1, 0]
    model.idle(1)
    assert staged(model, 0, 0) == []
    assert model.parts[0].banks[0][50] == [2, 0]


def test_r2_issue_edge_match_goes_to_new_entry_or_drop():
    model = started(0, windows=0, stage_entries=4)
    # four distinct words fill bank 0, then the head word returns
    model.slot(0, {0: 0, 1: 2, 2: 4, 3: 6, 16: 8})
    model.slot(1, {0: 0})
    model.idle(3)
    assert staged(model, 0, 0) == [(0, 1, 0), (1, 1, 0), (2, 1, 0), (3, 1, 0)]
    assert model.parts[0].drops[4] == 1
    model.idle(1)
    # head (word 0) issued this edge; free was 0, so the update is dropped
    assert staged(model, 0, 0) == [(1, 1, 0), (2, 1, 0), (3, 1, 0)]
    assert model.parts[0].drops[0] == 1


def test_issue_match_fault_loses_a_count():
    model = started(0, windows=0, stage_entries=4)
    model.slot(0, {0: 100})
    model.slot(1, {0: 100}, sf_end=True)
    table = by_key(model.gap())
    assert table[(0, 0, "peak", 0)]["count"] == 2


def test_drop_allocation_order_by_lowest_lane():
    model = started(0, windows=0, stage_entries=4)
    # bank 0 holds macropixels 0 (lanes 0..3) and 4 (lanes 16..19)
    model.slot(0, {16: 20, 0: 40, 17: 60, 1: 80, 18: 100, 2: 120})
    model.idle(4)
    assert staged(model, 0, 0) == [(20, 1, 0), (40, 1, 0), (60, 1, 0), (266, 1, 0)]
    assert model.parts[0].drops == [0, 0, 0, 0, 2, 0, 0, 0]
    # the lowest lane of a merged word decides its place
    model = started(0, windows=0, stage_entries=4)
    model.slot(0, {16: 2, 17: 4, 18: 6, 1: 10, 3: 2, 0: 3})
    model.idle(4)
    assert staged(model, 0, 0) == [(1, 1, 1), (5, 1, 0), (257, 1, 0), (258, 1, 0)]
    assert model.parts[0].drops[4] == 1


def test_free_entries_exclude_the_issued_one():
    model = started(0, windows=0, stage_entries=4)
    model.slot(0, {0: 0, 1: 2, 2: 4, 3: 6})
    model.slot(1, {16: 10, 17: 12})
    model.idle(5)
    # at the second arrival four were valid before the edge, one issued: no free entry
    assert model.parts[0].drops[4] == 2


def test_issue_stops_after_sf_plus_five():
    model = started(0, windows=0, stage_entries=8)
    events = {lane: 2 * lane for lane in range(4)}
    events.update({lane: 2 * lane for lane in range(16, 20)})
    model.slot(0, events, sf_end=True)
    model.slot(1, {})
    model.slot(1, {})
    model.idle(20)
    # arrival at sf+4, one issue at sf+5, seven left for the sweep
    assert len(model.parts[0].staging[0]) == 7
    model.gap()
    assert model.read(hm.REG_PERF_UPDATES) == 1
    assert model.read(hm.REG_OVERRUNS) == 2


def test_r3_read_through_saturates():
    model = started(0, windows=0)
    part = model.parts[0]
    part.banks[0][0] = [65535, 65534]
    part.staging[0].append({"address": 0, "lo": 2, "hi": 1, "first": 0, "mp": 0})
    assert part.sweep_word(4, 0, 0) == (65535, 65535)
    assert part.banks[0][0] == [0, 0]
    assert part.staging[0] == []


# ----------------------------------------------------------------------------
# Statistics and masks
# ----------------------------------------------------------------------------
def test_flush_sets_sticky_hot_bit_and_masks_follow():
    model = started(2, windows=0)
    model.write(hm.REG_HOT_LIMIT, 6)
    model.write(hm.REG_SAT_LIMIT, 3)
    for index in range(7):
        events = {0: 50}
        if index < 4:
            events[1] = 50
        if index < 2:
            events[2] = 50
        model.slot(8, events, sf_end=index == 6)
    model.gap()
    model.write(hm.REG_STAT_INDEX, 2 * 64)
    assert model.read(hm.REG_STAT_DATA) == (4 << 16) | 0x8000 | 7
    # back to band 2 through an out-of-step subframe of band 1
    model.slot(4, {}, sf_end=True)
    model.gap()
    assert model.parts[0].mask_current[0][:3] == [1, 1, 0]
    model.slot(8, {0: 50, 1: 50, 2: 50}, sf_end=True)
    table = by_key(model.gap())
    assert table[(0, 0, "peak", 0)]["count"] == 1
    model.write(hm.REG_STAT_INDEX, 2 * 64)
    assert model.read(hm.REG_STAT_DATA) == (1 << 16) | 0x8000 | 1


def test_dropped_subframe_writes_no_statistics_or_windows():
    model = started(4, windows=300)
    for macropixel in range(8):
        model.set_window(0, 2, macropixel, 700)
    model.write(hm.REG_STAT_INDEX, 2 * 64 + 5)
    model.write(hm.REG_STAT_DATA, 0x00050003)
    for index in range(4):
        model.slot(8 + index, {lane: 710 for lane in range(32)}, sf_end=index == 3)
    assert model.gap() == []
    assert model.read(hm.REG_STAT_DATA) == 0x00050003
    assert all(model.window(0, 2, macropixel) == 700 for macropixel in range(8))


def test_flush_covers_every_row_and_clears():
    model = started(1, windows=0)
    for index in range(8):
        model.slot(4 + index % 4, {0: 100, 1: 100, 127: 5}, sf_end=index == 7)
    model.gap()
    for row in range(4):
        model.write(hm.REG_STAT_INDEX, (4 + row) * 16)
        assert model.read(hm.REG_STAT_DATA) == 0x00020002
        model.write(hm.REG_STAT_INDEX, (3 << 9) | ((4 + row) * 16 + 15))
        assert model.read(hm.REG_STAT_DATA) == 0x00020000
    assert all(count == 0 for part in model.parts for row in part.counts for count in row)


def test_drop_count_saturates():
    model = started(0, windows=0, stage_entries=4)
    model.parts[0].drops[4] = 0xFFFE
    model.slot(0, {0: 0, 1: 2, 2: 4, 3: 6, 16: 8, 17: 10})
    model.idle(8)
    assert model.parts[0].drops[4] == 0xFFFF


def test_pixel_count_saturates():
    model = started(0, windows=0)
    model.parts[0].counts[0][0] = 0x7FFE
    model.slot(0, {0: 3000})
    model.slot(0, {0: 3000}, sf_end=True)
    model.gap()
    model.write(hm.REG_STAT_INDEX, 0)
    # 0x7FFF also reaches the reset HOT_LIMIT
    assert model.read(hm.REG_STAT_DATA) == 0x8000 | 0x7FFF


# ----------------------------------------------------------------------------
# Registers and access rules
# ----------------------------------------------------------------------------
def test_register_reset_values():
    model = HistModel()
    expected = {
        hm.REG_ID: 0x48495354, hm.REG_BRIDGE: 1, hm.REG_CONFIG: 0xA,
        hm.REG_CONFIG_ACTIVE: 0xA, hm.REG_PEAK_THRESHOLD: 16, hm.REG_HOT_LIMIT: 0x7FFF,
        hm.REG_SAT_LIMIT: 0x7FFF, hm.REG_LEAD: 32, hm.REG_STATUS: 0,
        hm.REG_PERF_UPDATES: 0, hm.REG_PERF_SLOTS: 0, 0x03C: 0, 0xFFC: 0,
    }
    for address, value in expected.items():
        assert model.read(address) == value


def test_frame_counter_after_band_seven():
    model = started(7)
    model.slot(28, sf_end=True)
    model.gap()
    assert model.read(hm.REG_STATUS) >> 16 == 1


def test_access_inside_gap_is_refused():
    model = started(0)
    model.slot(0, sf_end=True)
    with pytest.raises(ModelError):
        model.read(hm.REG_STATUS)


# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------
def test_case_files_are_current(tmp_path):
    kept = os.path.join(os.path.dirname(__file__), "cases")
    for case in gen_cases.generate(str(tmp_path)):
        for suffix in (".hex", ".txt"):
            with open(os.path.join(kept, case.name + suffix)) as handle:
                old = handle.read()
            with open(os.path.join(str(tmp_path), case.name + suffix)) as handle:
                assert handle.read() == old, case.name + suffix


def test_case_files_parse():
    kept = os.path.join(os.path.dirname(__file__), "cases")
    for name in sorted(os.listdir(kept)):
        if name.endswith(".hex"):
            with open(os.path.join(kept, name)) as handle:
                words = [int(line, 16) for line in handle]
            lines = gen_cases.listing(words)
            assert lines[-1] == "end"
            assert sum(line.startswith("gap") for line in lines) >= 2
