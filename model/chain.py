"""Whole-chip reference: registers and carriers in, result words and register reads out."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import agc                      # noqa: E402
import doppler                  # noqa: E402
import pilots                   # noqa: E402
import stats                    # noqa: E402
import steer                    # noqa: E402
import transform                # noqa: E402
import window                   # noqa: E402

NUM_CHAN = 4
KIND_GAIN = 0
KIND_TIMING = 1
KIND_DEPTH = 2

CHIP_ID = 0x504D4101
ADDR_CHIP_ID = 0x0000
ADDR_CONTROL = 0x0001
ADDR_SOFT_RESET = 0x0002
ADDR_STATUS = 0x0003
CP_WINDOW = 0x4000
SP_WINDOW = 0x6000

# channel register offsets and the bits they keep
CHANNEL_FIELDS = {
    0x00: 0x7F, 0x01: 0x7FFF, 0x02: 0x7FFF, 0x03: 0x3FF, 0x04: 0xFFFF,
    0x05: 0xFFFF000F, 0x06: 0x3FF, 0x07: 0x1F, 0x08: 0x3FFF3FFF, 0x09: 0x3FFF,
    0x0A: 0x0FFF001F, 0x0B: 0x3,
}
SEED_OFFSET = 0x10
SEGMENTS = 13

# A profile is under way for about one engine run (setup, load, nine stages,
# readout) after its window is ready, counted here in car_clk cycles. A reset
# of the engines or of the channel, or a clear of the channel's enable bit,
# inside that span drops it, so runs with
# resets keep one channel per engine and place resets well inside or well
# outside the span.
PROFILE_SPAN = 3500


def channel_base(chan):
    return 0x100 * (chan + 1)


class ChipModel:
    def __init__(self):
        self.cp_memory = [[0] * 512 for _ in range(NUM_CHAN)]
        self.sp_memory = [[0] * 512 for _ in range(NUM_CHAN)]
        self.configs = [pilots.ChannelConfig(enable=0, carriers=0, cp_count=0) for _ in range(NUM_CHAN)]
        self.words = []                  # (chan, kind, data, symbol)
        self.symbol = [0] * NUM_CHAN     # car_sym count per channel at the pins
        self.chip_reset()

    # RESETS
    def chip_reset(self):
        self.registers = {}
        for chan in range(NUM_CHAN):
            config = self.configs[chan]
            config.enable = 0
            config.std = 0
            config.fft = 0
            config.pp = 0
            config.carriers = 0
            config.sp_start = 0
            config.cp_count = 0
            config.seeds = [0] * SEGMENTS
            config.p2_count = 0
            config.frame_length = 0
            config.ft_apply = 0
        self.soft = 0
        self.status = 0
        self.pilots = pilots.PilotExtract(self.configs, self.cp_memory, self.sp_memory)
        self.window = window.SpWindow(self.configs)
        self.doppler = [doppler.Channel() for _ in range(NUM_CHAN)]
        self.agc = agc.AgcLoop()
        self.steer = steer.Steer([0] * NUM_CHAN, [[0, 0, 0] for _ in range(NUM_CHAN)])
        self.gain_read = [None] * NUM_CHAN  # None: reads AGC_LOOP's init until the first gain word
        self.doppler_read = [0] * NUM_CHAN
        self.flight = []                 # (chan, ready time, words, readback)
        self.drop_until_sym = [False] * NUM_CHAN
        self.hold = False
        self._sync_config()

    def channel_reset(self, chan, time):
        self.pilots.reset(chan)
        self.window.reset(chan)
        self.doppler[chan].reset()
        self.agc.reset(chan)
        self.gain_read[chan] = None
        self.doppler_read[chan] = 0
        self.drop_until_sym[chan] = False
        self._drop_profiles(chan, time)

    def _drop_profiles(self, chan, time):
        self.flight = [entry for entry in self.flight
                       if entry[0] != chan or time >= entry[1] + PROFILE_SPAN]

    def engine_reset(self, time):
        self.flight = [entry for entry in self.flight if time >= entry[1] + PROFILE_SPAN]

    def ingress_reset(self):
        # Every channel drops carriers until its own next car_sym; a symbol
        # cut here then ends at that car_sym, short of its count.
        for chan in range(NUM_CHAN):
            self.drop_until_sym[chan] = True

    def mbist(self, time, running=True):
        self.hold = running
        if not running:
            return
        for chan in range(NUM_CHAN):
            self.channel_reset(chan, time)
            self.cp_memory[chan][:] = [None] * 512
            self.sp_memory[chan][:] = [0] * 512
        self.engine_reset(time)

    # REGISTERS
    def _field(self, chan, offset):
        return self.registers.get(channel_base(chan) + offset, 0)

    def _sync_config(self):
        control = self.registers.get(ADDR_CONTROL, 0)
        for chan in range(NUM_CHAN):
            config = self.configs[chan]
            mode = self._field(chan, 0x00)
            config.enable = (control >> chan) & 1
            if not config.enable:
                self.pilots.reset(chan)
                self.window.reset(chan)
            config.std = mode & 1
            config.fft = (mode >> 1) & 7
            config.pp = (mode >> 4) & 7
            config.carriers = self._field(chan, 0x01)
            config.sp_start = self._field(chan, 0x02)
            config.cp_count = self._field(chan, 0x03)
            config.seeds = [self._field(chan, SEED_OFFSET + s) & 0x7FF for s in range(SEGMENTS)]
            frame = self._field(chan, 0x0A)
            config.p2_count = frame & 0x1F
            config.frame_length = (frame >> 16) & 0xFFF
            config.ft_apply = self._field(chan, 0x0B) & 0x3
            loop = self._field(chan, 0x05)
            self.agc.configure(chan, self._field(chan, 0x04), loop & 0xF, loop >> 16)
            self.steer.margins[chan] = self._field(chan, 0x06)
            thresholds = self._field(chan, 0x08)
            self.steer.thresholds[chan] = [thresholds & 0x3FFF, (thresholds >> 16) & 0x3FFF,
                                           self._field(chan, 0x09) & 0x3FFF]

    def write(self, address, data, time=0):
        # Words that have left by now go first, so that a reset or an enable
        # clear acts after them, as on the bus.
        if address in (ADDR_CONTROL, ADDR_SOFT_RESET):
            self._commit(time)
        if address == ADDR_CONTROL:
            # clearing an enable bit drops the channel's profile as a channel reset does
            for chan in range(NUM_CHAN):
                if (self.registers.get(address, 0) >> chan) & 1 and not (data >> chan) & 1:
                    self._drop_profiles(chan, time)
            self.registers[address] = data & 0xF
        elif address == ADDR_SOFT_RESET:
            data &= 0x3F
            self.registers[address] = data
            self.soft = data
            if data & 1:
                self.ingress_reset()
            for chan in range(NUM_CHAN):
                if (data >> (chan + 1)) & 1:
                    self.channel_reset(chan, time)
            if data & 0x20:
                self.engine_reset(time)
        elif address == ADDR_STATUS:
            self.status &= ~data
        elif CP_WINDOW <= address < CP_WINDOW + 0x800:
            chan, entry = divmod(address - CP_WINDOW, 0x200)
            self.cp_memory[chan][entry] = data & 0xFFFFFFFF
        elif SP_WINDOW <= address < SP_WINDOW + 0x800:
            chan, slot = divmod(address - SP_WINDOW, 0x200)
            self.sp_memory[chan][slot] = data & 0xFFFFFFFF
        elif 0x100 <= address < 0x500:
            chan = (address >> 8) - 1
            offset = address & 0xFF
            if offset in CHANNEL_FIELDS:
                self.registers[address] = data & CHANNEL_FIELDS[offset]
            elif SEED_OFFSET <= offset < SEED_OFFSET + SEGMENTS:
                self.registers[address] = data & 0x7FF
        self._sync_config()

    def read(self, address):
        if address == ADDR_CHIP_ID:
            return CHIP_ID
        if address in (ADDR_CONTROL, ADDR_SOFT_RESET):
            return self.registers.get(address, 0)
        if address == ADDR_STATUS:
            return self.status
        if CP_WINDOW <= address < CP_WINDOW + 0x800:
            chan, entry = divmod(address - CP_WINDOW, 0x200)
            return self.cp_memory[chan][entry]
        if SP_WINDOW <= address < SP_WINDOW + 0x800:
            chan, slot = divmod(address - SP_WINDOW, 0x200)
            return self.sp_memory[chan][slot]
        if 0x100 <= address < 0x500:
            chan = (address >> 8) - 1
            offset = address & 0xFF
            if offset in CHANNEL_FIELDS or SEED_OFFSET <= offset < SEED_OFFSET + SEGMENTS:
                return self.registers.get(address, 0)
            readback = self.steer.readback[chan]
            if offset == 0x20:
                if self.gain_read[chan] is None:
                    return self.agc.init[chan] & 0xFFFF
                return self.gain_read[chan]
            if offset == 0x21:
                return self.doppler_read[chan]
            if offset == 0x22:
                return (readback["max"] << 16) | readback["first"]
            if offset == 0x23:
                return readback["rms"]
            if offset == 0x24:
                return (readback["depth"] << 16) | readback["timing"]
        return 0

    # CARRIERS
    def carrier(self, chan, sym, re, im, time):
        """One carrier as sampled at the pins at car_clk cycle time."""
        if sym:
            self.symbol[chan] += 1
        self._commit(time)
        if self.hold or self.soft & 1:
            return
        if (self.soft >> (chan + 1)) & 1:
            if sym:
                self.pilots.count_off(chan)
            return
        if self.drop_until_sym[chan]:
            if not sym:
                return
            self.drop_until_sym[chan] = False
        unit = self.pilots
        marks = (len(unit.power), len(unit.cp), len(unit.events), len(unit.len_error))
        unit.carrier(chan, sym, re, im)
        new_events = unit.events[marks[2]:]
        new_cps = unit.cp[marks[1]:]
        if new_events and new_events[0][0] == "sym" and new_events[0][2] == 0:
            self._symbol_end(*new_events[0][1:], time)
            new_events = new_events[1:]
        for entry in unit.power[marks[0]:]:
            self._power(*entry)
        for entry in new_cps:
            self.doppler[entry[0]].add(*entry[1:])
        for event in new_events:
            if event[0] == "sp":
                _, c, slot, est_re, est_im = event
                # the pipeline writes bits 23:0 only; bits 31:24 hold the host's PN table
                table = (self.sp_memory[c][slot] or 0) & 0xFF000000
                self.sp_memory[c][slot] = table | ((est_re & 0xFFF) << 12) | (est_im & 0xFFF)
                self.window.sp(c, slot, est_re, est_im)
            else:
                self._symbol_end(*event[1:], time)
        for c in unit.len_error[marks[3]:]:
            self.status |= 1 << c
            self._suppress(c)

    def _suppress(self, chan):
        # A symbol that runs past its count gives no timing or depth word,
        # although its profile was started at the count.
        symbol = self.symbol[chan] - 1
        self.flight = [entry for entry in self.flight
                       if entry[0] != chan or all(word[3] != symbol for word in entry[2])]

    def _power(self, chan, power, last, first):
        word = self.agc.power(chan, power, last, first)
        if word is not None:
            data = steer.gain_word(word)
            self.gain_read[chan] = data
            self.words.append((chan, KIND_GAIN, data, self.symbol[chan] - 1))

    def _symbol_end(self, chan, ok, p2, phase, lost, fresh, time):
        if lost:
            self.status |= 1 << (8 + chan)
        ready_before = len(self.window.ready)
        self.window.sym_end(chan, ok, p2, phase, lost, fresh)
        snapshot = self.doppler[chan].end(ok, p2, fresh)
        if snapshot is not None:
            rho, angle = doppler.measure(*snapshot)
            self.steer.doppler(chan, rho)
            self.doppler_read[chan] = ((angle & 0xFFFF) << 16) | rho
        for c in self.window.ready[ready_before:]:
            self._profile(c, time)

    def _profile(self, chan, time):
        if self.soft & 0x20:
            return
        config = self.configs[chan]
        # Slots hold estimates with the frame PN removed, so the engine's per-phase sign is 0.
        words = [(word or 0) & 0xFFFFFF for word in self.sp_memory[chan]]
        stream, peak = transform.profile(words, config.std, config.pp,
                                         config.carriers, config.sp_start, 0)
        powers = [power for _, power in stream]
        first, max_delay, rms = stats.profile_stats(powers, peak, self._field(chan, 0x07))
        saved = dict(self.steer.readback[chan])
        words = self.steer.record(chan, first, max_delay, rms)
        readback = dict(self.steer.readback[chan])
        self.steer.readback[chan] = saved
        self.flight.append((chan, time, [(c, kind, data, self.symbol[chan] - 1) for kind, c, data in words],
                            readback))

    def _commit(self, time):
        keep = []
        dropped = []
        for entry in self.flight:
            if any(entry is other for other in dropped):
                continue
            if time >= entry[1] + PROFILE_SPAN:
                self.words.extend(entry[2])
                self.steer.readback[entry[0]] = entry[3]
                # A nonzero timing word starts the count to the front end's window move.
                # The model counts it at the commit, not at the word's real time, so a
                # run that moves the window keeps car_sym of the channel away from both.
                for chan, kind, data, _ in entry[2]:
                    if kind == KIND_TIMING and data != 0 and not (self.soft >> (chan + 1)) & 1:
                        if self.pilots.ft_step(chan):
                            dropped += self._stale_profiles(chan, entry)
            else:
                keep.append(entry)
        self.flight = [entry for entry in keep if not any(entry is other for other in dropped)]

    def _stale_profiles(self, chan, word_entry):
        # Profiles of the channel whose window was ready when the word leaves
        # hold symbols from before the front end's move, so they are dropped.
        # The chip's word leaves well before PROFILE_SPAN, so a run keeps the
        # channel's next window either well inside that span or after it.
        leave = word_entry[1] + PROFILE_SPAN
        return [entry for entry in self.flight
                if entry is not word_entry and entry[0] == chan and entry[1] <= leave]

    def finish(self, time):
        self._commit(time + 10 * PROFILE_SPAN)
