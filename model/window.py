"""Bit-accurate model of sp_window: SP memory writes and window readiness."""

from pilots import NUM_CHAN, pattern_dy


class SpWindow:
    def __init__(self, configs):
        self.cfg = configs
        self.writes = []            # (chan, slot, word)
        self.ready = []             # chan
        self.fill = [0] * NUM_CHAN
        self.sp_seen = [False] * NUM_CHAN

    def reset(self, c):
        self.fill[c] = 0
        self.sp_seen[c] = False

    def sp(self, c, slot, re, im):
        word = ((re & 0xFFF) << 12) | (im & 0xFFF)
        self.writes.append((c, slot, word))
        self.sp_seen[c] = True

    def sym_end(self, c, ok, p2, phase, lost, fresh):
        """Symbol end; an SP of the next symbol in the same cycle is passed to sp() after this.

        A P2 symbol of a locked frame writes no SPs and keeps a complete fill;
        a shorter row starts again, and so does every P2 symbol left out after
        a timing word.
        """
        seen = self.sp_seen[c]
        self.sp_seen[c] = False
        dy = pattern_dy(self.cfg[c].std, self.cfg[c].pp)
        if ok and p2 and not lost and not fresh:
            if self.fill[c] < dy:
                self.fill[c] = 0
            return
        if not (ok and not lost and not fresh and seen):
            self.fill[c] = 0
            return
        self.fill[c] = min(self.fill[c] + 1, 16)
        if self.fill[c] >= dy:
            self.ready.append(c)
