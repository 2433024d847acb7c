--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -19,9 +19,9 @@
 CTL_VALID, CTL_SOF, CTL_EOL, CTL_STALL = 1, 2, 4, 8
 
 # register host operations
-H_WRITE, H_READ, H_WAIT_PIX, H_WAIT_OUT, H_IDLE, H_PRST, H_CRST, H_IRQ, H_END = 0, 1, 2, 3, 4, 5, 6, 7, 15
-SEL_ONE, SEL_EITHER, SEL_PRST, SEL_CRST = 0, 1, 2, 3
-F_TRACK, F_PRST, F_CRST = 1, 2, 4
+H_WRITE, H_READ, H_WAIT_PIX, H_WAIT_OUT, H_IDLE, H_PRST, H_CRST, H_IRQ, H_STALL_IRQ, H_END = 0, 1, 2, 3, 4, 5, 6, 7, 8, 15
+SEL_ONE, SEL_EITHER, SEL_PRST, SEL_CRST, SEL_STATUS = 0, 1, 2, 3, 4
+F_TRACK, F_PRST, F_CRST, F_HOLD = 1, 2, 4, 8
 
 # expected beat flags
 E_SOF, E_EOL, E_GROUP, E_END = 1, 2, 4, 8
@@ -34,6 +34,11 @@
 NEAR = 16
 SYNC_CYCLES = 400
 
+# A write changes stat_irq one pclk cycle and at most three cfg_clk cycles
+# after it is carried out, which is before its acknowledge, so a check two
+# cfg_clk edges after the request drops must see the new level.
+IRQ_PROMPT_EDGES = 2
+
 FULL = 0xFFFFFFFF
 SHADOW = {dm.ADDR_GEOMETRY, dm.ADDR_TARGET, dm.ADDR_DETAIL_GAIN} | set(range(dm.ADDR_SAT_GAIN, dm.ADDR_SAT_GAIN + 16))
 
@@ -163,6 +168,7 @@
         self.transfers = 0
         self.slot = 0
         self.notes = []
+        self.watch = None
 
     # pixel stream
 
@@ -208,6 +214,7 @@
         self.pix.append((P_BEAT, ctl, word))
         self.pos += 1
         self.pending_out += 1
+        self._watch(stall=stall)
 
     def idle(self, cycles):
         if cycles <= 0:
@@ -304,12 +311,14 @@
             return {"end"}
         return set()
 
-    def write(self, addr, data, flags=0, arg=0):
+    def write(self, addr, data, flags=0, arg=0, race=False):
+        """A register write; with race, a status event may meet it and the caller marks the bits left to timing."""
         entry = self._host(H_WRITE, addr=addr, d0=data & FULL, flags=flags, arg=arg)
         for model in self.models():
             model.write(addr, data, self._cycle())
-        self._window(entry, self._kinds(addr))
+        self._window(entry, set() if race else self._kinds(addr))
         self.transfers += 1
+        self._watch(transfer=True)
         return entry
 
     def read(self, addr, mask=FULL, flags=0, arg=0):
@@ -320,14 +329,68 @@
         entry = self._host(H_READ, addr=addr, d0=value, mask=mask, flags=flags, arg=arg)
         self._window(entry, self._kinds(addr))
         self.transfers += 1
+        self._watch(transfer=True)
         return entry
 
-    def irq(self):
-        level = int(bool(self.model.status & dm.STAT_READY))
-        entry = self._host(H_IRQ, d0=level)
+    def irq(self, hold=False, prompt=False):
+        """stat_irq against the model; hold keeps it still until the next transfer and then lets it move once."""
+        if self.model.unknown & self.model.irq_enable:
+            raise CaseError("stat_irq depends on a status bit left to timing")
+        self.watch = None
+        wait = 0
+        if prompt:
+            last = self.host[-1]
+            if self.mode != "sync" or last["op"] != H_WRITE or last["flags"]:
+                raise CaseError("a prompt stat_irq check must follow a plain write in a synchronous block")
+            wait = IRQ_PROMPT_EDGES
+        level = self.model.irq_level()
+        entry = self._host(H_IRQ, d0=level, flags=F_HOLD if hold else 0, arg=wait)
+        self._window(entry, {"end", "status"})
+        if hold:
+            self.watch = {"level": level, "open": False, "moves": 0, "stall": False}
+
+    def irq_on_stall(self):
+        """stat_irq low now, and raised by the next output stall within its latency."""
+        if self.model.irq_level() or not self.model.irq_enable & dm.OUTPUT_STALL:
+            raise CaseError("stat_irq must be low with OUTPUT_STALL enabled before the stall")
+        entry = self._host(H_STALL_IRQ, d0=0)
+        self._window(entry, {"end", "status"})
+        self.watch = {"level": 0, "open": False, "moves": 0, "stall": True}
+
+    def irq_status(self):
+        """stat_irq against the STATUS value read just before, for a bit whose outcome is left to timing."""
+        last = self.host[-1]
+        if last["op"] != H_READ or last["addr"] != dm.ADDR_STATUS:
+            raise CaseError("stat_irq against STATUS needs a STATUS read just before")
+        self.watch = None
+        entry = self._host(H_IRQ, sel=SEL_STATUS, d1=self.model.irq_enable)
         self._window(entry, {"end", "status"})
 
+    def leave_to_timing(self, bits):
+        for model in self.models():
+            model.unknown |= bits
+
+    def _watch(self, transfer=False, stall=False):
+        if self.watch is None:
+            return
+        level = self.model.irq_level()
+        if self.watch["stall"]:
+            if stall != (level != self.watch["level"]):
+                raise CaseError("stat_irq moves other than by the output stall")
+            if stall:
+                self.watch = None
+            return
+        self.watch["open"] |= transfer
+        if level != self.watch["level"]:
+            if not self.watch["open"]:
+                raise CaseError("stat_irq held but moved before a transfer")
+            self.watch["moves"] += 1
+            if self.watch["moves"] > 1:
+                raise CaseError("stat_irq held but moved twice")
+            self.watch["level"] = level
+
     def wait_host(self, cycles):
+        self._unwatched()
         entry = self._host(H_IDLE, arg=cycles)
         self._window(entry, set(), cost=cycles * 6 + 6)
 
@@ -352,11 +415,17 @@
 
     def crst(self, delay_ps=1000, low_ps=12000):
         """Register clock reset with the port idle."""
+        self._unwatched()
         entry = self._host(H_CRST, arg=self._times(delay_ps, low_ps), d0=self.transfers)
         self._window(entry, set(), cost=TMAX * 2)
         self.transfers = 0
 
+    def _unwatched(self):
+        if self.watch is not None:
+            raise CaseError("a held stat_irq check is open")
+
     def _reset_models(self):
+        self._unwatched()
         for model in self.models():
             model.reset_pclk()
             model.paused = True
@@ -391,6 +460,7 @@
 
     def write_crst(self, addr, data, delay_ps, low_ps=12000):
         """A write dropped by a register clock reset, taking effect at most once, then repeated."""
+        self._unwatched()
         old = self.model.read(addr)
         entry = self._host(H_WRITE, addr=addr, d0=data, flags=F_CRST, arg=self._times(delay_ps, low_ps))
         self._window(entry, self._kinds(addr), cost=TMAX * 2)
@@ -405,6 +475,7 @@
         self.read(addr)
 
     def read_crst(self, addr, delay_ps, low_ps=12000):
+        self._unwatched()
         value = self.model.read(addr)
         entry = self._host(H_READ, addr=addr, sel=SEL_CRST, d0=value, d1=value, flags=F_CRST,
                            arg=self._times(delay_ps, low_ps))
@@ -418,6 +489,7 @@
         """A tracked write near a start of frame: the early branch has it now, the late one after the tuser beat."""
         if self.branch is not None:
             raise CaseError("nested fork")
+        self._unwatched()
         self.slot = (self.slot + 1) % 16
         with self.async_():
             entry = self._host(H_WRITE, addr=addr, d0=data, flags=F_TRACK, slot=self.slot)
@@ -1224,7 +1296,352 @@
     return case
 
 
-RUNS = [workload, regport, reset_pixel, reset_config, readback, overrun, gaps, geometry_run, extremes]
+# status events for the interrupt runs
+
+def frame_end(case, picture):
+    case.frame(picture)
+    case.idle(4200)
+
+
+def fit_overrun(case, picture):
+    case.frame(picture)
+    case.idle(20)
+    case.frame(picture)
+    case.idle(4200)
+
+
+def eol_early(case, picture):
+    case.frame(picture, eol={(2, 17): True})
+    case.idle(4200)
+
+
+def eol_missing(case, picture):
+    case.frame(picture, eol={(5, len(picture[0]) // dm.LANES - 1): False})
+    case.idle(4200)
+
+
+def sof_early(case, picture):
+    case.frame(picture, lines=3)
+    case.frame(picture)
+    case.idle(4200)
+
+
+def outside_beats(case, picture):
+    case.frame(picture, start=False, lines=1, stop=(0, 24))
+    case.idle(30)
+
+
+def output_stall(case, picture):
+    case.frame(picture, stall={(4, 50)})
+    case.idle(4200)
+
+
+def write_locked(case, picture):
+    with case.sync():
+        case.write(dm.ADDR_COMMIT, 1)
+        case.write(dm.ADDR_DETAIL_GAIN, 0x11)
+        case.write(dm.ADDR_COMMIT, 0)
+        case.read(dm.ADDR_DETAIL_GAIN)
+
+
+EVENTS = [(dm.STAT_READY, frame_end), (dm.FIT_OVERRUN, fit_overrun), (dm.EOL_EARLY, eol_early),
+          (dm.EOL_MISSING, eol_missing), (dm.SOF_EARLY, sof_early), (dm.OUTSIDE_BEAT, outside_beats),
+          (dm.OUTPUT_STALL, output_stall), (dm.WRITE_LOCKED, write_locked)]
+
+
+def irq_bit(case, bit, event, picture):
+    others = 0xFF & ~bit
+    from_host = event is write_locked
+
+    # enabled alone, the event raises stat_irq
+    with case.sync():
+        case.write(dm.ADDR_STATUS, 0xFF)
+        case.write(dm.ADDR_IRQ_ENABLE, bit)
+        if bit == dm.OUTPUT_STALL:
+            case.irq_on_stall()
+        else:
+            case.irq(hold=from_host)
+    event(case, picture)
+    with case.sync():
+        case.irq()
+        case.read(dm.ADDR_STATUS)
+        case.write(dm.ADDR_STATUS, 0xFF)
+        case.irq(prompt=True)
+
+    # disabled, it sets its bit and nothing else
+    with case.sync():
+        case.write(dm.ADDR_IRQ_ENABLE, others)
+        case.irq(hold=from_host)
+    event(case, picture)
+    with case.sync():
+        case.read(dm.ADDR_STATUS)
+        others_set = case.model.status & others
+        case.irq(hold=True)
+        if others_set:
+            case.write(dm.ADDR_IRQ_ENABLE, FULL)
+            case.irq(prompt=True, hold=True)
+            case.write(dm.ADDR_IRQ_ENABLE, others)
+            case.irq(prompt=True, hold=True)
+            case.write(dm.ADDR_IRQ_ENABLE, FULL)
+            case.irq(prompt=True, hold=True)
+            case.write(dm.ADDR_STATUS, others_set)
+            case.irq(prompt=True, hold=True)
+            case.write(dm.ADDR_IRQ_ENABLE, others)
+            case.irq(prompt=True, hold=True)
+
+        # enable set, a clear of other bits, enable cleared and set again, then the clear
+        case.write(dm.ADDR_IRQ_ENABLE, bit)
+        case.irq(prompt=True, hold=True)
+        case.write(dm.ADDR_STATUS, others)
+        case.irq(prompt=True, hold=True)
+        case.write(dm.ADDR_IRQ_ENABLE, 0)
+        case.irq(prompt=True, hold=True)
+        case.read(dm.ADDR_STATUS)
+        case.write(dm.ADDR_IRQ_ENABLE, FULL)
+        case.irq(prompt=True, hold=True)
+        case.write(dm.ADDR_STATUS, bit)
+        case.irq(prompt=True)
+        case.read(dm.ADDR_STATUS)
+
+
+def irq_enable():
+    case = Case("irq_enable", 10)
+    rng = case.rng
+    width, height = 128, 8
+    picture = natural(width, height, rng)
+    gains = random_gains(rng, 0x200, 0xC00)
+
+    # identity, reset value and the bits above the enables
+    with case.sync():
+        case.read(dm.ADDR_ID)
+        case.read(dm.ADDR_IRQ_ENABLE)
+        case.irq()
+        for value in (FULL, 0xFFFF_FF00, 0x0000_005A, 0x1234_56A5, 0x0000_0100):
+            case.write(dm.ADDR_IRQ_ENABLE, value)
+            case.read(dm.ADDR_IRQ_ENABLE)
+        case.irq()
+
+    # taken while a commit is busy, which sets no status bit and raises nothing
+    with case.sync():
+        setup(case, width // 32, height // 8, 200, 3800, 0x50, gains)
+        case.write(dm.ADDR_IRQ_ENABLE, FULL)
+        case.read(dm.ADDR_STATUS)
+        case.read(dm.ADDR_IRQ_ENABLE)
+        case.irq()
+    case.frame(picture)
+    case.idle(4200)
+    with case.sync():
+        case.irq()
+        read_stats(case)
+        case.read(dm.ADDR_STATUS)
+        case.write(dm.ADDR_STATUS, 0xFF)
+        case.irq(prompt=True)
+
+    for bit, event in EVENTS:
+        irq_bit(case, bit, event, picture)
+
+    # output stalls at several cfg_clk phases, for the latency of stat_irq
+    for step in range(8):
+        with case.sync():
+            case.write(dm.ADDR_STATUS, 0xFF)
+            case.write(dm.ADDR_IRQ_ENABLE, dm.OUTPUT_STALL)
+            case.irq_on_stall()
+        case.idle(step)
+        case.frame(picture, start=False, first_line=step % height, lines=1, stop=(step % height, 24),
+                   stall={(step % height, 20)})
+        case.idle(30)
+    with case.sync():
+        case.irq()
+        case.write(dm.ADDR_STATUS, 0xFF)
+
+    # Enable writes and clears swept across an event of the bit they touch, one
+    # pclk cycle a step. The request is raised about 11 cycles after the lead,
+    # so the event moves from before the write to after it. The phase of
+    # cfg_clk may skip or repeat an offset, so the last two sweeps run twice.
+    word = dm.pack(picture[3][40:40 + dm.LANES])
+    lead, steps = 4, 28
+    with case.sync():
+        case.write(dm.ADDR_STATUS, 0xFF)
+    for step in range(steps):
+        with case.sync():
+            case.write(dm.ADDR_STATUS, dm.OUTSIDE_BEAT)
+            case.write(dm.ADDR_IRQ_ENABLE, dm.STAT_READY)
+            case.irq(hold=True)
+        case.idle(lead)
+        with case.async_():
+            case.write(dm.ADDR_IRQ_ENABLE, dm.OUTSIDE_BEAT)
+        case.idle(step)
+        case.beat(word)
+        case.idle(40)
+        with case.sync():
+            case.read(dm.ADDR_STATUS)
+            case.irq()
+    for step in list(range(steps)) * 2:
+        with case.sync():
+            case.write(dm.ADDR_STATUS, dm.OUTSIDE_BEAT)
+            case.write(dm.ADDR_IRQ_ENABLE, dm.OUTSIDE_BEAT | dm.STAT_READY)
+            case.irq()
+        case.idle(lead)
+        with case.async_():
+            case.write(dm.ADDR_IRQ_ENABLE, dm.STAT_READY)
+        case.idle(step)
+        case.beat(word)
+        case.idle(40)
+        with case.sync():
+            case.read(dm.ADDR_STATUS)
+            case.read(dm.ADDR_IRQ_ENABLE)
+            case.irq()
+    for step in list(range(steps)) * 2:
+        case.beat(word)
+        case.idle(30)
+        with case.sync():
+            case.write(dm.ADDR_IRQ_ENABLE, dm.OUTSIDE_BEAT)
+            case.irq()
+        case.idle(lead)
+        with case.async_():
+            case.write(dm.ADDR_STATUS, dm.OUTSIDE_BEAT, race=True)
+        case.idle(step)
+        case.beat(word)
+        case.leave_to_timing(dm.OUTSIDE_BEAT)
+        case.idle(40)
+        with case.sync():
+            case.read(dm.ADDR_STATUS)
+            case.irq_status()
+            case.write(dm.ADDR_STATUS, dm.OUTSIDE_BEAT)
+            case.irq(prompt=True)
+    return case
+
+
+def irq_reset():
+    case = Case("irq_reset", 11)
+    rng = case.rng
+    width, height = 128, 16
+    picture = natural(width, height, rng)
+    stream = natural(1024, 1, rng, shift=19)
+    gains = random_gains(rng, 0x200, 0xC00)
+
+    with case.sync():
+        setup(case, width // 32, height // 8, 300, 3500, 0x50, gains)
+        case.write(dm.ADDR_IRQ_ENABLE, dm.STAT_READY | dm.OUTPUT_STALL)
+    case.frame(picture)
+    case.idle(4200)
+
+    # register clock resets in mid-frame keep IRQ_ENABLE and hold stat_irq low
+    case.frame(picture, lines=3)
+    with case.async_():
+        case.irq()
+        case.crst(delay_ps=1300, low_ps=40000)
+        case.read(dm.ADDR_IRQ_ENABLE)
+        case.irq()
+    case.frame(picture, start=False, first_line=3, lines=6)
+    with case.async_():
+        case.read(dm.ADDR_ID)
+        case.crst(delay_ps=3100, low_ps=35000)
+        case.write(dm.ADDR_IRQ_ENABLE, dm.STAT_READY | dm.EOL_EARLY)
+        case.read(dm.ADDR_IRQ_ENABLE)
+        case.irq()
+    case.frame(picture, start=False, first_line=9)
+    case.idle(4200)
+
+    # IRQ_ENABLE transfers cut by a register clock reset, two in a frame
+    for number, delay in enumerate((1500, 5500, 9500, 14000)):
+        first, lines = (0, 3) if number % 2 == 0 else (3, 6)
+        case.frame(picture, start=first == 0, first_line=first, lines=lines)
+        with case.async_():
+            if (case.transfers + number) % 2:
+                case.read(dm.ADDR_ID)
+            if number % 2:
+                case.read_crst(dm.ADDR_IRQ_ENABLE, delay, 30000)
+            else:
+                case.write_crst(dm.ADDR_IRQ_ENABLE, 0x41 | 0x10 << number, delay, 30000)
+            case.irq()
+        if number % 2:
+            case.frame(picture, start=False, first_line=first + lines)
+            case.idle(4200)
+    with case.sync():
+        case.read(dm.ADDR_STATUS)
+        case.read(dm.ADDR_MISSED)
+        case.irq()
+
+    # a pixel clock reset in mid-frame, with stat_irq high from three bits
+    with case.sync():
+        case.write(dm.ADDR_IRQ_ENABLE, FULL)
+        case.irq()
+    case.frame(picture, lines=3, stall={(1, 70)}, eol={(0, 9): True}, stop=(2, 40))
+    with case.sync(drain=False):
+        if case.transfers % 2 == 0:
+            case.read(dm.ADDR_ID)
+        case.prst(low_ps=40000)
+        case.read(dm.ADDR_IRQ_ENABLE)
+        case.read(dm.ADDR_STATUS)
+        case.irq()
+    case.frame(picture, start=False, first_line=2, first_beat=40, lines=2)
+    case.idle(30)
+    with case.sync():
+        case.read(dm.ADDR_STATUS)
+        case.irq()
+
+    # IRQ_ENABLE in the first cycle after a pixel clock reset, after odd and even counts
+    for number in range(4):
+        with case.sync():
+            case.write(dm.ADDR_IRQ_ENABLE, 0x80 | number)
+            if (case.transfers + number) % 2:
+                case.read(dm.ADDR_ID)
+            case.prst(delay_ps=700 + 900 * number, low_ps=30000)
+            if number < 2:
+                case.read(dm.ADDR_IRQ_ENABLE)
+            else:
+                case.write(dm.ADDR_IRQ_ENABLE, 0x24 + number)
+                case.read(dm.ADDR_IRQ_ENABLE)
+            case.read(dm.ADDR_STATUS)
+            case.irq()
+    for number, delay in enumerate((500, 6000, 12000, 20000)):
+        with case.sync():
+            if (case.transfers + number) % 2:
+                case.read(dm.ADDR_ID)
+            case.write_prst(dm.ADDR_IRQ_ENABLE, 0x3C + number, delay, 12000)
+    for number, delay in enumerate((3000, 9000)):
+        with case.sync():
+            case.write(dm.ADDR_IRQ_ENABLE, 0x66 + number)
+            if number % 2:
+                case.read(dm.ADDR_ID)
+            case.read_prst(dm.ADDR_IRQ_ENABLE, delay, 12000)
+            case.read(dm.ADDR_IRQ_ENABLE)
+
+    # A pixel clock reset in a stream of beats outside a frame. Everything is at
+    # its reset value, so the beats map alike on either side of it, and after it
+    # they set OUTSIDE_BEAT again with the enable back at STAT_READY alone.
+    case.frame(stream, start=False, stop=(0, 64))
+    with case.sync():
+        case.read(dm.ADDR_STATUS)
+        case.write(dm.ADDR_IRQ_ENABLE, dm.OUTSIDE_BEAT)
+        case.irq()
+    case.frame(stream, start=False, first_beat=64, stop=(0, 128))
+    with case.async_():
+        case.prst_streaming(delay_ps=1700, low_ps=40000)
+    case.frame(stream, start=False, first_beat=128, stop=(0, 512))
+    case.idle(30)
+    with case.sync():
+        case.read(dm.ADDR_IRQ_ENABLE)
+        case.read(dm.ADDR_STATUS)
+        case.irq()
+
+    # with the reset value, stat_irq follows STAT_READY alone
+    with case.sync():
+        setup(case, width // 32, height // 8, 300, 3500, 0x50, gains)
+    case.frame(picture, eol={(3, 20): True})
+    case.idle(30)
+    with case.sync():
+        case.read(dm.ADDR_STATUS)
+        case.irq()
+        case.write(dm.ADDR_STATUS, dm.STAT_READY)
+        case.irq(prompt=True)
+        case.read(dm.ADDR_STATUS)
+    return case
+
+
+RUNS = [workload, regport, reset_pixel, reset_config, readback, overrun, gaps, geometry_run, extremes,
+        irq_enable, irq_reset]
 
 
 def main():
