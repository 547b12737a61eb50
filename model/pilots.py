"""Bit-accurate model of pilot_extract: carrier power, pilot estimates, grid phase and symbol ends."""

NUM_CHAN = 4
STD_DVBT2 = 0
STD_ISDBT = 1

PATTERN_DX = [3, 6, 6, 12, 12, 24, 24, 6]
PATTERN_DY = [4, 2, 4, 2, 4, 2, 4, 16]

# inverse pilot amplitudes, round(2^11 / A)
GAIN_4_3 = 1536         # 3/4
GAIN_7_4 = 1170         # 4/7
GAIN_7_3 = 878          # 3/7
GAIN_4R2_3 = 1086       # 3/(4 sqrt 2)
GAIN_8_3 = 768          # 3/8
GAIN_SHIFT = 11

GRID_ROUNDS = 64        # rounds of Dy grid carriers summed per symbol
GRID_MARGIN = 24        # carriers left after the last summed round
POWER_SHIFT = 10        # grid sums use power >> 10
ISDBT_SEGMENTS = 13
ESCAPE_ADVANCE = 255
PRBS_ALL_ONES = 0x7FF
K_EXT = {3: 48, 4: 144, 5: 288}     # DVB-T2 by FFT size code, 0 below 8K


def pattern_dx(std, pp):
    return 3 if std == STD_ISDBT else PATTERN_DX[pp]


def pattern_dy(std, pp):
    return 4 if std == STD_ISDBT else PATTERN_DY[pp]


def segment_width(fft):
    return {1: 108, 2: 216, 3: 432}.get(fft, 108)


def sp_gain(std, pp):
    if std == STD_ISDBT or pp <= 1:
        return GAIN_4_3
    if pp <= 3:
        return GAIN_7_4
    return GAIN_7_3


def cp_gain(std, fft):
    if std == STD_ISDBT or fft <= 1:
        return GAIN_4_3
    if fft == 2:
        return GAIN_4R2_3
    return GAIN_8_3


def prbs_step(state):
    """One step of x^11 + x^2 + 1 with D1 in bit 10 and D11 (the output) in bit 0."""
    feedback = ((state >> 2) ^ state) & 1
    return (feedback << 10) | (state >> 1)


def prbs_init_dvbt2(fft):
    """DVB-T2 state at carrier 0 in normal carrier mode: all ones advanced by K_ext steps."""
    state = PRBS_ALL_ONES
    for _ in range(K_EXT.get(fft, 0)):
        state = prbs_step(state)
    return state


def estimate(x, w, gain):
    """Carrier component times reference sign times 1/A, rounded half up."""
    signed = -x if w else x
    return (signed * gain + (1 << (GAIN_SHIFT - 1))) >> GAIN_SHIFT


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class ChannelConfig:
    def __init__(self, std=STD_DVBT2, fft=0, pp=0, carriers=853, sp_start=0,
                 cp_count=0, seeds=None, enable=1, p2_count=0, frame_length=0, ft_apply=0):
        self.std = std
        self.fft = fft
        self.pp = pp
        self.carriers = carriers
        self.sp_start = sp_start
        self.cp_count = cp_count
        self.seeds = list(seeds) if seeds else [0] * ISDBT_SEGMENTS
        self.enable = enable
        self.p2_count = p2_count            # P2 symbols per frame, 0 turns frame counting off
        self.frame_length = frame_length    # symbols per frame, P2 included
        self.ft_apply = ft_apply            # symbol starts from a timing word to the window move


class Channel:
    def __init__(self):
        self.move_left = 0
        self.moving = False
        self.reset()

    def reset(self):
        # A channel reset or a cleared enable bit keeps the count to the front
        # end's window move, which only the chip reset clears.
        self.sync = False
        self.done = False
        self.error_sent = False
        self.index = 0
        self.prbs = 0
        self.segment = 0
        self.segment_left = 0
        self.grid_count = 0
        self.acquire = True
        self.predicted = 0
        self.accumulating = False
        self.rounds = 0
        self.grid_sum = [0] * 16
        self.found = 0
        self.p2 = False
        self.cp_entry = 0
        self.cp_position = 0
        self.cp_held = False
        self.cp_value = 0
        self.locked = False
        self.position = 0
        self.after_p2 = False
        self.frame_p2 = False
        self.pn = 0
        self.signed = False
        self.pn_next = 0
        self.pn_next_valid = False


def pn_bit(table, position):
    """Frame PN chip of a symbol position: SP memory slot position / 8, bit 24 + position % 8."""
    word = table[position >> 3] or 0
    return (word >> (24 + (position & 7))) & 1


class PilotExtract:
    """Processes carriers in arrival order and records every output event."""

    def __init__(self, configs, cp_memory, pn_memory=None):
        self.cfg = configs
        self.cp_memory = cp_memory          # cp_memory[c][entry], 32-bit words
        self.pn_memory = pn_memory or [[0] * 512 for _ in range(NUM_CHAN)]   # SP memory words
        self.chan = [Channel() for _ in range(NUM_CHAN)]
        self.power = []                     # (chan, power, last, first)
        self.cp = []                        # (chan, cur_re, cur_im, prev_re, prev_im)
        self.sp = []                        # (chan, slot, re, im)
        self.sym = []                       # (chan, ok, p2, phase, phase_lost, fresh)
        self.len_error = []                 # chan
        self.cp_writes = []                 # (chan, entry, value24)
        self.events = []                    # SP and symbol-end events in output order

    def reset(self, c):
        self.chan[c].reset()

    def count_off(self, c):
        """A car_sym of channel c entered the FIFO while the channel is off."""
        if self.chan[c].move_left:
            self.chan[c].move_left -= 1

    def _symbol_end(self, c, ok, p2, phase, lost):
        ch = self.chan[c]
        fresh = int(ch.moving or ch.move_left != 0)
        self.sym.append((c, ok, p2, phase, lost, fresh))
        self.events.append(("sym", c, ok, p2, phase, lost, fresh))

    # TIMING MOVES
    def ft_step(self, c):
        """A nonzero timing word of channel c has been made; comes after any carrier of the cycle.

        Returns whether the count to the front end's move was loaded.
        """
        apply = self.cfg[c].ft_apply
        if apply and self.cfg[c].enable:
            self.chan[c].move_left = apply + 1
            return True
        return False

    # CP TABLE WALK
    def _cp_fetch(self, c):
        ch = self.chan[c]
        cfg = self.cfg[c]
        ch.cp_held = False
        while ch.cp_entry < cfg.cp_count:
            word = self.cp_memory[c][ch.cp_entry]
            gap = (word >> 24) & 0xFF
            if gap == 0:
                ch.cp_position += ESCAPE_ADVANCE
                ch.cp_entry += 1
                continue
            ch.cp_position += gap
            ch.cp_value = word & 0xFFFFFF
            ch.cp_held = True
            return

    def _cp_restart(self, c):
        ch = self.chan[c]
        ch.cp_entry = 0
        ch.cp_position = 0
        self._cp_fetch(c)

    # GRID PHASE DECISION
    def _evaluate(self, c):
        ch = self.chan[c]
        cfg = self.cfg[c]
        dy = pattern_dy(cfg.std, cfg.pp)
        sums = ch.grid_sum[:dy]
        best = 0
        for j in range(1, dy):
            if sums[j] > sums[best]:
                best = j
        high = sums[best]
        low = min(sums)
        ch.found = best
        ch.p2 = cfg.std == STD_DVBT2 and low >= high - (high >> 2)

    def _frame_step(self, c, early):
        ch = self.chan[c]
        cfg = self.cfg[c]
        ch.moving = ch.move_left != 0
        if ch.move_left:
            ch.move_left -= 1
        if not ch.locked:
            ch.frame_p2 = False
            ch.signed = False
            return
        ch.position = 0 if ch.position + 1 == cfg.frame_length else ch.position + 1
        ch.frame_p2 = ch.position < cfg.p2_count
        ch.signed = ch.pn_next_valid and not early
        ch.pn = ch.pn_next
        following = 0 if ch.position + 1 == cfg.frame_length else ch.position + 1
        ch.pn_next = pn_bit(self.pn_memory[c], following)
        ch.pn_next_valid = True

    def _start_symbol(self, c):
        ch = self.chan[c]
        cfg = self.cfg[c]
        ch.sync = True
        ch.done = False
        ch.error_sent = False
        ch.index = 0
        ch.prbs = cfg.seeds[0] if cfg.std == STD_ISDBT else prbs_init_dvbt2(cfg.fft)
        ch.segment = 0
        ch.segment_left = segment_width(cfg.fft) - 1
        ch.grid_count = 0
        ch.accumulating = True
        ch.rounds = 0
        ch.grid_sum = [0] * 16
        self._cp_restart(c)

    def _advance_prediction(self, c):
        ch = self.chan[c]
        dy = pattern_dy(self.cfg[c].std, self.cfg[c].pp)
        ch.predicted = (ch.predicted + 1) % dy

    def carrier(self, c, sym, re, im):
        ch = self.chan[c]
        cfg = self.cfg[c]
        if not cfg.enable:
            ch.reset()
            if sym:
                self.count_off(c)
            return
        if sym:
            early = ch.sync and not ch.done
            if early:
                self._symbol_end(c, 0, 0, ch.predicted, 0)
                self.len_error.append(c)
                if not ch.acquire:
                    self._advance_prediction(c)
                ch.after_p2 = False
            self._frame_step(c, early)
            self._start_symbol(c)
        elif not ch.sync:
            return
        elif ch.done:
            if not ch.error_sent:
                self.len_error.append(c)
                ch.error_sent = True
            return
        self._process(c, re, im)

    def _process(self, c, re, im):
        ch = self.chan[c]
        cfg = self.cfg[c]
        dx = pattern_dx(cfg.std, cfg.pp)
        dy = pattern_dy(cfg.std, cfg.pp)
        k = ch.index
        last = k + 1 == cfg.carriers

        # reference bit and PRBS step; a signed symbol also removes its frame PN chip
        w = (ch.prbs & 1) ^ (ch.pn if ch.signed else 0)
        if cfg.std == STD_ISDBT and ch.segment_left == 0 and ch.segment < ISDBT_SEGMENTS - 1:
            ch.segment += 1
            ch.prbs = cfg.seeds[ch.segment]
            ch.segment_left = segment_width(cfg.fft) - 1
        else:
            ch.prbs = prbs_step(ch.prbs)
            if ch.segment_left:
                ch.segment_left -= 1

        power = re * re + im * im
        self.power.append((c, power, int(last), int(k == 0)))

        # An SP of the symbol's grid, in or out of the window; a CP there is
        # sent at the SP amplitude.
        writes = ch.signed and not ch.frame_p2 if cfg.std == STD_DVBT2 else True
        sp_grid = k % dx == 0 and not ch.acquire and ch.grid_count % dy == ch.predicted and writes
        is_cp = ch.cp_held and k == ch.cp_position
        gain = cp_gain(cfg.std, cfg.fft) if is_cp and not sp_grid else sp_gain(cfg.std, cfg.pp)
        est_re = estimate(re, w, gain)
        est_im = estimate(im, w, gain)
        assert -2048 <= est_re < 2048 and -2048 <= est_im < 2048

        # grid carriers
        if k % dx == 0:
            j = ch.grid_count % dy
            if j == 0 and ch.accumulating:
                if ch.rounds == GRID_ROUNDS or k + dx * dy + GRID_MARGIN > cfg.carriers:
                    ch.accumulating = False
                    self._evaluate(c)
                else:
                    ch.rounds += 1
            if ch.accumulating and not is_cp:
                ch.grid_sum[j] += power >> POWER_SHIFT
            slot = (k - cfg.sp_start) // dx
            in_window = k >= cfg.sp_start and slot < 512
            if in_window and sp_grid:
                self.sp.append((c, slot, est_re, est_im))
                self.events.append(("sp", c, slot, est_re, est_im))
            ch.grid_count += 1

        if is_cp:
            prev_re = to_signed(ch.cp_value >> 12, 12)
            prev_im = to_signed(ch.cp_value, 12)
            self.cp.append((c, est_re, est_im, prev_re, prev_im))
            value = ((est_re & 0xFFF) << 12) | (est_im & 0xFFF)
            entry = ch.cp_entry
            word = self.cp_memory[c][entry]
            self.cp_memory[c][entry] = (word & 0xFF000000) | value
            self.cp_writes.append((c, entry, value))
            ch.cp_entry += 1
            self._cp_fetch(c)

        ch.index = k + 1
        if last:
            ch.done = True
            assert not ch.accumulating, "grid decision must finish before the count"
            lost = 0
            frame_on = cfg.std == STD_DVBT2 and cfg.p2_count != 0
            if ch.locked:
                p2 = ch.frame_p2
                lost = int(not ch.p2) if p2 else int(ch.p2 or ch.found != ch.predicted)
                ch.predicted = cfg.p2_count % dy if p2 else (ch.found + 1) % dy
                ch.locked = not lost
            elif ch.acquire:
                p2 = ch.p2
                ch.acquire = False
                ch.predicted = cfg.p2_count % dy if ch.p2 else (ch.found + 1) % dy
            elif ch.p2:
                p2 = True
                ch.predicted = cfg.p2_count % dy
            else:
                p2 = False
                lost = int(ch.found != ch.predicted)
                if frame_on and ch.after_p2 and not lost:
                    ch.locked = True
                    ch.position = cfg.p2_count
                    ch.pn_next_valid = False
                ch.predicted = (ch.found + 1) % dy
            ch.after_p2 = ch.p2
            self._symbol_end(c, 1, int(p2), ch.found, lost)
