# ----------------------------------------------------------------------------
# hist_model.py : reference model of the histogram unit
# ----------------------------------------------------------------------------
import os

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
PARTITIONS    = 4
LANES         = 32
ROWS_IN_BAND  = 4
BANDS         = 8
MACROPIXELS   = 8
BANKS         = 4
BANK_WORDS    = 512
BINS          = 512
SWEEP_WORDS   = 256
STAT_WORDS    = 512
ISSUE_AFTER   = 5

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
REG_ID              = 0x000
REG_BRIDGE          = 0x004
REG_CONFIG          = 0x008
REG_CONFIG_ACTIVE   = 0x00C
REG_PEAK_THRESHOLD  = 0x010
REG_HOT_LIMIT       = 0x014
REG_SAT_LIMIT       = 0x018
REG_LEAD            = 0x01C
REG_STATUS          = 0x020
REG_PROTOCOL_ERRORS = 0x024
REG_OVERRUNS        = 0x028
REG_IRQ_STATUS      = 0x02C
REG_IRQ_ENABLE      = 0x030
REG_PERF_UPDATES    = 0x034
REG_PERF_SLOTS      = 0x038
REG_WIN_INDEX       = 0x040
REG_WIN_DATA        = 0x044
REG_STAT_INDEX      = 0x048
REG_STAT_DATA       = 0x04C

ID_VALUE      = 0x48495354
CONFIG_RESET  = 0x0000000A
CONFIG_MASK   = 0x000031FF

IRQ_SF_DONE   = 1 << 0
IRQ_PROTOCOL  = 1 << 1
IRQ_OVERRUN   = 1 << 2
IRQ_DROP      = 1 << 3

RECORD_PEAK     = 1
RECORD_SUMMARY  = 2

# Fault switch used only to show that the tests catch a broken model.
FAULT = os.environ.get("HIST_MODEL_FAULT", "")


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Shape decode and mapping
# ----------------------------------------------------------------------------
def shape_size(code):
    return (1, 2, 4, 4)[code & 3]


def decode_config(value):
    return {
        "w":     shape_size(value & 3),
        "h":     shape_size((value >> 2) & 3),
        "roi":   (value >> 4) & 0x1F,
        "bw":    (value >> 12) & 3,
    }


def columns_across(height):
    return {4: 8, 2: 4, 1: 2}[height]


def macropixel_of(width, height, row, aligned):
    column = aligned // width
    if column >= columns_across(height):
        return None
    if height == 4:
        return column
    if height == 2:
        return (row // 2) * 4 + column
    return row * 2 + column


def bank_address(height, macropixel, word):
    if height >= 2:
        return macropixel % 4, (macropixel // 4) * 256 + word
    return 2 * (macropixel % 2) + (word % 2), (macropixel // 2) * 128 + word // 2


def window_limit(bw):
    return 4096 - (BINS << bw)


def bin_of(time, window, bw):
    diff = time - window
    if diff < 0 or diff >= (BINS << bw):
        return None
    return diff >> bw


def saturate(value, limit):
    return value if value < limit else limit


# ----------------------------------------------------------------------------
# Peak search, records, rebalance
# ----------------------------------------------------------------------------
def local_maxima(hist, threshold):
    found = []
    for index in range(len(hist)):
        left = hist[index - 1] if index > 0 else 0
        right = hist[index + 1] if index + 1 < len(hist) else 0
        count = hist[index]
        if count >= threshold and count > left and count >= right:
            found.append((index, count))
    return found


def find_peaks(hist, threshold):
    candidates = local_maxima(hist, threshold)
    if FAULT == "tie":
        candidates.sort(key=lambda item: (-item[1], -item[0]))
    else:
        candidates.sort(key=lambda item: (-item[1], item[0]))
    return candidates[:2]


def peak_record(band, partition, macropixel, rank, frame, time, count):
    return ((RECORD_PEAK << 62)
            | (band << 59)
            | (partition << 57)
            | (macropixel << 54)
            | (rank << 53)
            | ((frame & 0xFFFF) << 28)
            | ((time & 0xFFF) << 16)
            | (count & 0xFFFF))


def summary_record(band, partition, macropixel, peaks, frame, window, drops):
    return ((RECORD_SUMMARY << 62)
            | (band << 59)
            | (partition << 57)
            | (macropixel << 54)
            | (peaks << 52)
            | ((frame & 0xFFFF) << 28)
            | ((window & 0xFFF) << 16)
            | (drops & 0xFFFF))


def decode_record(record):
    kind = record >> 62
    fields = {
        "kind":       {RECORD_PEAK: "peak", RECORD_SUMMARY: "summary"}.get(kind, "bad"),
        "band":       (record >> 59) & 7,
        "partition":  (record >> 57) & 3,
        "macropixel": (record >> 54) & 7,
        "frame":      (record >> 28) & 0xFFFF,
    }
    if kind == RECORD_PEAK:
        fields["rank"] = (record >> 53) & 1
        fields["time"] = (record >> 16) & 0xFFF
        fields["count"] = record & 0xFFFF
        fields["zero"] = (record >> 44) & 0x1FF
    else:
        fields["peaks"] = (record >> 52) & 3
        fields["window"] = (record >> 16) & 0xFFF
        fields["drops"] = record & 0xFFFF
        fields["zero"] = (record >> 44) & 0xFF
    return fields


def rebalance(old, peak_time, lead, bw):
    limit = window_limit(bw)
    if peak_time is not None:
        return min(max(peak_time - lead, 0), limit)
    if old >= limit:
        return 0
    return min(old + (256 << bw), limit)


# ----------------------------------------------------------------------------
# Partition state
# ----------------------------------------------------------------------------
class Partition:
    def __init__(self, index, stage_entries):
        self.index = index
        self.stage_entries = stage_entries
        self.counts = [[0] * LANES for _ in range(ROWS_IN_BAND)]
        self.mask_current = [[0] * LANES for _ in range(ROWS_IN_BAND)]
        self.mask_next = [[0] * LANES for _ in range(ROWS_IN_BAND)]
        self.windows = [[None] * MACROPIXELS for _ in range(BANDS)]
        self.drops = [0] * MACROPIXELS
        self.banks = [[[0, 0] for _ in range(BANK_WORDS)] for _ in range(BANKS)]
        self.staging = [[] for _ in range(BANKS)]

    # word updates of one accepted slot, per bank in lane order
    def word_updates(self, row, events, config, band):
        width = config["w"]
        height = config["h"]
        roi = config["roi"]
        bw = config["bw"]
        merged = {}
        for aligned in range(LANES - roi):
            lane = roi + aligned
            if lane not in events or self.mask_current[row][lane]:
                continue
            macropixel = macropixel_of(width, height, row, aligned)
            if macropixel is None:
                continue
            window = self.windows[band][macropixel]
            if window is None:
                raise ModelError("window p%d band %d mp %d used before it was written"
                                 % (self.index, band, macropixel))
            bin_index = bin_of(events[lane], window, bw)
            if bin_index is None:
                continue
            word = bin_index >> 1
            bank, address = bank_address(height, macropixel, word)
            key = (bank, address)
            if key not in merged:
                merged[key] = {"address": address, "lo": 0, "hi": 0,
                               "first": aligned, "mp": macropixel}
            if bin_index & 1:
                merged[key]["hi"] += 1
            else:
                merged[key]["lo"] += 1
        per_bank = [[] for _ in range(BANKS)]
        for (bank, _), update in merged.items():
            per_bank[bank].append(update)
        for updates in per_bank:
            updates.sort(key=lambda item: item["first"])
        return per_bank

    # one clock edge of one bank's staging
    def staging_edge(self, bank, arrivals, issue_enabled):
        entries = self.staging[bank]
        issued = None
        if issue_enabled and entries:
            issued = entries.pop(0)
            word = self.banks[bank][issued["address"]]
            word[0] = saturate(word[0] + issued["lo"], 0xFFFF)
            word[1] = saturate(word[1] + issued["hi"], 0xFFFF)
        valid_before = len(entries) + (1 if issued else 0)
        free = self.stage_entries - valid_before
        dropped = 0
        for update in arrivals:
            match = None
            for entry in entries:
                if entry["address"] == update["address"]:
                    match = entry
                    break
            if FAULT == "issue_match" and match is None and issued is not None \
                    and issued["address"] == update["address"]:
                match = issued
            if match is not None:
                match["lo"] = saturate(match["lo"] + update["lo"], 255)
                match["hi"] = saturate(match["hi"] + update["hi"], 255)
            elif free > 0:
                entries.append(dict(update))
                free -= 1
            else:
                events = update["lo"] + update["hi"]
                self.drops[update["mp"]] = saturate(self.drops[update["mp"]] + events, 0xFFFF)
                dropped += events
        return (1 if issued else 0), dropped

    # sweep read and clear of one word
    def sweep_word(self, height, macropixel, word):
        bank, address = bank_address(height, macropixel, word)
        low, high = self.banks[bank][address]
        for entry in self.staging[bank]:
            if entry["address"] == address:
                low += entry["lo"]
                high += entry["hi"]
                self.staging[bank].remove(entry)
                break
        self.banks[bank][address] = [0, 0]
        return saturate(low, 0xFFFF), saturate(high, 0xFFFF)


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------
class HistModel:
    """State after reset and the 512-cycle clear, driven one port action at a time.

    slot() samples one slot on the next edge, idle() passes edges without one,
    gap() finishes the gap that a pix_sf_end slot opened and returns its records.
    Register accesses are refused while their timing would change the outcome
    (inside a gap, or mid-subframe while staging still holds work).
    """

    def __init__(self, stage_entries=8, strict=True):
        self.stage_entries = stage_entries
        self.strict = strict
        self.parts = [Partition(index, stage_entries) for index in range(PARTITIONS)]
        self.stats = [[0] * STAT_WORDS for _ in range(PARTITIONS)]
        self.records = []

        # slot filter
        self.band_known = False
        self.expected_band = 0
        self.in_subframe = False
        self.subframe_ok = False
        self.subframe_band = 0

        # timing
        self.edge = 0
        self.staged_edge = 0
        self.arrivals = {}
        self.gap_pending = False
        self.sf_edge = None

        # registers
        self.config = CONFIG_RESET
        self.config_active = CONFIG_RESET
        self.peak_threshold = 16
        self.hot_limit = 0x7FFF
        self.sat_limit = 0x7FFF
        self.lead = 32
        self.protocol_errors = 0
        self.overruns = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.perf_updates = 0
        self.perf_slots = 0
        self.win_index = 0
        self.stat_index = 0
        self.frame = 0

        # per-subframe activity
        self.issued_now = 0
        self.slots_now = 0
        self.drops_now = 0

    # ------------------------------------------------------------------------
    # Staging timeline
    # ------------------------------------------------------------------------
    def _issue_enabled(self, edge):
        return not (self.sf_edge is not None and edge > self.sf_edge + ISSUE_AFTER)

    def _staging_idle(self):
        if self.arrivals:
            return False
        return not any(part.staging[bank] for part in self.parts for bank in range(BANKS))

    def _run_staging(self, until):
        while self.staged_edge < until:
            if self._staging_idle():
                self.staged_edge = until
                break
            self.staged_edge += 1
            edge = self.staged_edge
            arriving = self.arrivals.pop(edge, None)
            enabled = self._issue_enabled(edge)
            for index, part in enumerate(self.parts):
                for bank in range(BANKS):
                    updates = arriving[index][bank] if arriving else []
                    issued, dropped = part.staging_edge(bank, updates, enabled)
                    self.issued_now += issued
                    if dropped:
                        self.drops_now += dropped
                        if self.subframe_ok:
                            self.irq_status |= IRQ_DROP

    def staging_busy(self):
        self._run_staging(self.edge)
        return not self._staging_idle()

    # ------------------------------------------------------------------------
    # Front-end port
    # ------------------------------------------------------------------------
    def idle(self, cycles=1):
        self.edge += cycles
        self._run_staging(self.edge)

    def slot(self, row, events=None, sf_end=False):
        """Present one slot; events maps die lane (0..127) to time (0..4095)."""
        events = events or {}
        self.edge += 1
        self._run_staging(self.edge - 1)
        edge = self.edge
        band = (row >> 2) & 7
        row_in_band = row & 3

        # slot filter
        if self.gap_pending:
            self.overruns = saturate(self.overruns + 1, 0xFFFF)
            self.irq_status |= IRQ_OVERRUN
            self._run_staging(edge)
            return "overrun"

        accepted = False
        if not self.in_subframe:
            known_before = self.band_known
            self.subframe_band = band
            self.band_known = True
            self.in_subframe = not sf_end
            if known_before and band == self.expected_band:
                self.subframe_ok = True
                accepted = True
            else:
                self.subframe_ok = False
                if known_before:
                    self._protocol_error()
        else:
            if self.subframe_ok and band == self.subframe_band:
                accepted = True
            elif self.subframe_ok:
                self._protocol_error()
            if sf_end:
                self.in_subframe = False

        # counts and histogram updates
        if accepted:
            self.slots_now += 1
            config = decode_config(self.config_active)
            arriving = []
            for part in self.parts:
                local = {}
                for lane, time in events.items():
                    if lane // LANES == part.index:
                        local[lane % LANES] = time
                for lane in local:
                    count = part.counts[row_in_band][lane]
                    part.counts[row_in_band][lane] = saturate(count + 1, 0x7FFF)
                arriving.append(part.word_updates(row_in_band, local, config,
                                                  self.subframe_band))
            self.arrivals[edge + 4] = arriving

        # subframe end opens the gap
        if sf_end:
            self.expected_band = (self.subframe_band + 1) % BANDS
            self.gap_pending = True
            self.sf_edge = edge

        self._run_staging(edge)
        return "accepted" if accepted else "dropped"

    def _protocol_error(self):
        self.protocol_errors = saturate(self.protocol_errors + 1, 0xFFFF)
        self.irq_status |= IRQ_PROTOCOL

    # ------------------------------------------------------------------------
    # Gap
    # ------------------------------------------------------------------------
    def gap(self):
        if not self.gap_pending:
            raise ModelError("gap without a pix_sf_end slot")
        self.edge = max(self.edge, self.sf_edge + ISSUE_AFTER)
        self._run_staging(self.edge)
        if self.arrivals:
            raise ModelError("arrivals left after the last issue edge")

        band = self.subframe_band
        config = decode_config(self.config_active)
        records = []

        # count flush
        for part in self.parts:
            stats = self.stats[part.index]
            for row in range(ROWS_IN_BAND):
                for pair in range(LANES // 2):
                    address = (band * 4 + row) * 16 + pair
                    if self.subframe_ok:
                        stats[address] = self._flushed_word(stats[address],
                                                            part.counts[row][2 * pair],
                                                            part.counts[row][2 * pair + 1])
            part.counts = [[0] * LANES for _ in range(ROWS_IN_BAND)]

        # mask load of the next band
        for part in self.parts:
            stats = self.stats[part.index]
            for row in range(ROWS_IN_BAND):
                for pair in range(LANES // 2):
                    word = stats[(self.expected_band * 4 + row) * 16 + pair]
                    for half in range(2):
                        hot = (word >> (15 + 16 * half)) & 1
                        count = (word >> (16 * half)) & 0x7FFF
                        part.mask_next[row][2 * pair + half] = \
                            1 if hot or count >= self.sat_limit else 0

        # sweep, records and rebalance
        for part in self.parts:
            for macropixel in range(MACROPIXELS):
                hist = []
                for word in range(SWEEP_WORDS):
                    low, high = part.sweep_word(config["h"], macropixel, word)
                    hist.append(low)
                    hist.append(high)
                drops = part.drops[macropixel]
                part.drops[macropixel] = 0
                if not self.subframe_ok:
                    continue
                window = part.windows[band][macropixel]
                if window is None:
                    raise ModelError("window p%d band %d mp %d swept before it was written"
                                     % (part.index, band, macropixel))
                peaks = find_peaks(hist, self.peak_threshold)
                for rank, (bin_index, count) in enumerate(peaks):
                    time = window + (bin_index << config["bw"])
                    records.append(peak_record(band, part.index, macropixel, rank,
                                               self.frame, time, count))
                records.append(summary_record(band, part.index, macropixel, len(peaks),
                                              self.frame, window, drops))
                peak_time = window + (peaks[0][0] << config["bw"]) if peaks else None
                part.windows[band][macropixel] = rebalance(window, peak_time,
                                                           self.lead, config["bw"])

        for part in self.parts:
            for bank in range(BANKS):
                if part.staging[bank]:
                    raise ModelError("staging not empty after the sweep")

        # gap end
        self.config_active = self.config
        for part in self.parts:
            part.mask_current = [list(row) for row in part.mask_next]
        if self.subframe_ok:
            self.irq_status |= IRQ_SF_DONE
            self.perf_updates = self.issued_now
            self.perf_slots = self.slots_now
            if band == BANDS - 1:
                self.frame = (self.frame + 1) & 0xFFFF
        self.issued_now = 0
        self.slots_now = 0
        self.drops_now = 0
        self.gap_pending = False
        self.sf_edge = None
        self.edge += 16
        self.staged_edge = self.edge
        self.records.extend(records)
        return records

    def _flushed_word(self, old, even, odd):
        word = (odd << 16) | even
        hot = old & 0x80008000
        if even >= self.hot_limit:
            hot |= 0x00008000
        if odd >= self.hot_limit:
            hot |= 0x80000000
        return word | hot

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------
    def _check_access(self, address):
        if address in (REG_ID, REG_BRIDGE) or not self.strict:
            return
        if self.gap_pending:
            raise ModelError("register access at 0x%03x inside a gap" % address)
        if self.staging_busy():
            raise ModelError("register access at 0x%03x while staging holds work" % address)

    def status(self):
        value = self.expected_band
        value |= (1 << 3) if self.band_known else 0
        value |= (1 << 4) if self.gap_pending else 0
        value |= self.frame << 16
        return value

    def irq(self):
        return 1 if self.irq_status & self.irq_enable else 0

    def read(self, address):
        self._check_access(address)
        if address == REG_ID:
            return ID_VALUE
        if address == REG_BRIDGE:
            return 1
        if address == REG_CONFIG:
            return self.config
        if address == REG_CONFIG_ACTIVE:
            return self.config_active
        if address == REG_PEAK_THRESHOLD:
            return self.peak_threshold
        if address == REG_HOT_LIMIT:
            return self.hot_limit
        if address == REG_SAT_LIMIT:
            return self.sat_limit
        if address == REG_LEAD:
            return self.lead
        if address == REG_STATUS:
            return self.status()
        if address == REG_PROTOCOL_ERRORS:
            return self.protocol_errors
        if address == REG_OVERRUNS:
            return self.overruns
        if address == REG_IRQ_STATUS:
            return self.irq_status
        if address == REG_IRQ_ENABLE:
            return self.irq_enable
        if address == REG_PERF_UPDATES:
            return self.perf_updates
        if address == REG_PERF_SLOTS:
            return self.perf_slots
        if address == REG_WIN_INDEX:
            return self.win_index
        if address == REG_WIN_DATA:
            part, band, macropixel = self._window_slot()
            value = self.parts[part].windows[band][macropixel]
            if value is None:
                raise ModelError("window read before it was written")
            return value
        if address == REG_STAT_INDEX:
            return self.stat_index
        if address == REG_STAT_DATA:
            return self.stats[self.stat_index >> 9][self.stat_index & 0x1FF]
        return 0

    def write(self, address, data):
        self._check_access(address)
        data &= 0xFFFFFFFF
        if address == REG_CONFIG:
            self.config = data & CONFIG_MASK
        elif address == REG_PEAK_THRESHOLD:
            self.peak_threshold = data & 0xFFFF
        elif address == REG_HOT_LIMIT:
            self.hot_limit = data & 0x7FFF
        elif address == REG_SAT_LIMIT:
            self.sat_limit = data & 0x7FFF
        elif address == REG_LEAD:
            self.lead = data & 0xFFF
        elif address == REG_PROTOCOL_ERRORS:
            self.protocol_errors = 0
        elif address == REG_OVERRUNS:
            self.overruns = 0
        elif address == REG_IRQ_STATUS:
            self.irq_status &= ~data & 0xF
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = data & 0xF
        elif address == REG_WIN_INDEX:
            self.win_index = data & 0xFF
        elif address == REG_WIN_DATA:
            part, band, macropixel = self._window_slot()
            self.parts[part].windows[band][macropixel] = data & 0xFFF
        elif address == REG_STAT_INDEX:
            self.stat_index = data & 0x7FF
        elif address == REG_STAT_DATA:
            self.stats[self.stat_index >> 9][self.stat_index & 0x1FF] = data

    def _window_slot(self):
        return (self.win_index >> 6) & 3, (self.win_index >> 3) & 7, self.win_index & 7

    # ------------------------------------------------------------------------
    # Convenience
    # ------------------------------------------------------------------------
    def set_window(self, partition, band, macropixel, value):
        self.write(REG_WIN_INDEX, (partition << 6) | (band << 3) | macropixel)
        self.write(REG_WIN_DATA, value)

    def window(self, partition, band, macropixel):
        return self.parts[partition].windows[band][macropixel]
