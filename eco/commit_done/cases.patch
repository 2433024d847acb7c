diff -ru a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -20,7 +20,7 @@
 
 # register host operations
 H_WRITE, H_READ, H_WAIT_PIX, H_WAIT_OUT, H_IDLE, H_PRST, H_CRST, H_IRQ, H_STALL_IRQ, H_END = 0, 1, 2, 3, 4, 5, 6, 7, 8, 15
-SEL_ONE, SEL_EITHER, SEL_PRST, SEL_CRST, SEL_STATUS = 0, 1, 2, 3, 4
+SEL_ONE, SEL_EITHER, SEL_PRST, SEL_CRST, SEL_STATUS, SEL_ALIKE, SEL_SINGLE, SEL_UNLESS, SEL_STAGE = 0, 1, 2, 3, 4, 5, 6, 7, 8
 F_TRACK, F_PRST, F_CRST, F_HOLD = 1, 2, 4, 8
 
 # expected beat flags
@@ -42,6 +42,22 @@
 FULL = 0xFFFFFFFF
 SHADOW = {dm.ADDR_GEOMETRY, dm.ADDR_TARGET, dm.ADDR_DETAIL_GAIN} | set(range(dm.ADDR_SAT_GAIN, dm.ADDR_SAT_GAIN + 16))
 
+# Release 2.1 as the interface gives it. The generator holds the model's
+# answers to these values, so that a model that agrees with a wrong RTL fails.
+RELEASE_ID = 0x5344_4D13
+COMMIT_BUSY = 1 << 8
+COMMIT_DONE = 1 << 9
+IRQ_ENABLE_BITS = 0x0000_02FF
+
+# What a sweep's write must meet in one pclk cycle, as the bench's meeting
+# checker numbers it: a W1C or an IRQ_ENABLE write in the cycle of its bit's
+# event, a COMMIT write in a take or load cycle, a W1C of COMMIT_DONE while a
+# commit loads, and a STATUS read in the cycle after an event. A sweep is
+# marked by a write of its number, kind and bit to an address that the
+# register map leaves free, which the block ignores.
+M_CLEAR, M_ENABLE_ON, M_ENABLE_OFF, M_COMMIT_TAKE, M_WITHDRAW_TAKE, M_COMMIT_LOAD, M_CLEAR_LOADING, M_READ_AFTER = range(1, 9)
+ADDR_SWEEP = 0xFF0
+
 
 class CaseError(Exception):
     pass
@@ -436,6 +452,28 @@
         self._watch(transfer=True)
         return entry
 
+    def read_split(self, addr, bits, sel, sweep, free=0):
+        """A read whose bits are left to timing, which must agree (SEL_ALIKE) or have one set (SEL_SINGLE)."""
+        if self.branch is not None:
+            raise CaseError("a split read inside a fork")
+        value = self.model.read(addr, self._cycle())
+        mask = self.model.mask(addr) & ~(bits | free)
+        entry = self._host(H_READ, addr=addr, sel=sel, slot=sweep, d0=value, d1=bits, mask=mask)
+        self._window(entry, set())
+        self.transfers += 1
+        self._watch(transfer=True)
+        return entry
+
+    def write_unless(self, addr, data, bits, sweep, model=True):
+        """A write that the host makes only when the STATUS read just before has none of bits set."""
+        last = self.host[-1]
+        if self.mode != "sync" or last["op"] != H_READ or last["addr"] != dm.ADDR_STATUS:
+            raise CaseError("a conditional write must follow a STATUS read in a synchronous block")
+        self._host(H_WRITE, addr=addr, d0=data & FULL, sel=SEL_UNLESS, d1=bits, slot=sweep)
+        if model:
+            for each in self.models():
+                each.write(addr, data, self._cycle())
+
     def irq(self, hold=False, prompt=False):
         """stat_irq against the model; hold keeps it still until the next transfer and then lets it move once."""
         if self.model.unknown & self.model.irq_enable:
@@ -447,7 +485,7 @@
             if self.mode != "sync" or last["op"] != H_WRITE or last["flags"]:
                 raise CaseError("a prompt stat_irq check must follow a plain write in a synchronous block")
             wait = IRQ_PROMPT_EDGES
-        level = self.model.irq_level()
+        level = self.model.irq_level(self._cycle())
         entry = self._host(H_IRQ, d0=level, flags=F_HOLD if hold else 0, arg=wait)
         self._window(entry, {"end", "status"})
         if hold:
@@ -498,6 +536,27 @@
         entry = self._host(H_IDLE, arg=cycles)
         self._window(entry, set(), cost=cycles * 6 + 6)
 
+    def follow_host(self, cycles=NEAR):
+        """The driver waits for the host operations so far, which end within cycles pclk cycles."""
+        if self.mode != "async":
+            raise CaseError("the driver follows the host only in an asynchronous block")
+        self.pix.append((P_WAIT_HOST, 0, len(self.host) - 1))
+        self.offset += cycles
+
+    def sweep_begin(self, sweep, kind, bit):
+        """The steps up to sweep_end are sweep number sweep, one of which must meet its event in one pclk cycle."""
+        self._mark_sweep(sweep | kind << 8 | bit << 12)
+
+    def sweep_end(self):
+        self._mark_sweep(0)
+
+    def _mark_sweep(self, data):
+        if self.mode is None:
+            with self.sync():
+                self.write(ADDR_SWEEP, data)
+        else:
+            self.write(ADDR_SWEEP, data)
+
     @staticmethod
     def _times(delay_ps, low_ps):
         return (delay_ps // 10) | (low_ps // 10) << 16
@@ -579,6 +638,24 @@
         self.write(addr, data)
         self.read(addr)
 
+    def write_lost(self, addr, data, delay_ps, low_ps=30000):
+        """A write whose acknowledge a register clock reset takes; the model has it carried out."""
+        self._unwatched()
+        entry = self._host(H_WRITE, addr=addr, d0=data, flags=F_CRST, arg=self._times(delay_ps, low_ps))
+        self._window(entry, self._kinds(addr), cost=TMAX * 2)
+        for model in self.models():
+            model.write(addr, data, self._cycle())
+        self.transfers = 0
+
+    def prst_loading(self, delay_ps, stages, low_ps=20000):
+        """Pixel clock reset that must act while the next tuser beat's commit loads, at one of stages."""
+        if self.mode != "async":
+            raise CaseError("a pixel clock reset in a stream needs the driver running")
+        entry = self._host(H_PRST, sel=SEL_STAGE, arg=self._times(delay_ps, low_ps), d0=self.transfers,
+                           d1=stages[0] | stages[-1] << 8)
+        self._window(entry, {"end"})
+        self._reset_models()
+
     def read_crst(self, addr, delay_ps, low_ps=12000):
         self._unwatched()
         value = self.model.read(addr)
@@ -1520,6 +1597,403 @@
         case.read(dm.ADDR_STATUS)
 
 
+# commit done
+
+def expect(case, what, got, wanted):
+    if got != wanted:
+        raise CaseError(f"{case.name}: the model gives {what} as {got:#x}, the interface as {wanted:#x}")
+
+
+def status_is(case, what, bits, wanted):
+    entry = case.read(dm.ADDR_STATUS)
+    expect(case, what, entry["d0"] & bits, wanted)
+    return entry
+
+
+def irq_is(case, level, **options):
+    case.irq(**options)
+    expect(case, "stat_irq", case.host[-1]["d0"], level)
+
+
+def read_id(case):
+    expect(case, "ID", case.read(dm.ADDR_ID)["d0"], RELEASE_ID)
+
+
+def commit_done_enable(case):
+    with case.sync():
+        read_id(case)
+        for value, wanted in ((COMMIT_DONE, COMMIT_DONE), (COMMIT_DONE | COMMIT_BUSY, COMMIT_DONE),
+                              (FULL, IRQ_ENABLE_BITS), (COMMIT_BUSY, 0)):
+            case.write(dm.ADDR_IRQ_ENABLE, value)
+            expect(case, f"IRQ_ENABLE after a write of {value:#x}", case.read(dm.ADDR_IRQ_ENABLE)["d0"], wanted)
+        irq_is(case, 0)
+
+
+def commit_done_basics(case, picture):
+    both = COMMIT_DONE | COMMIT_BUSY
+
+    # the bit left by the commit before, its enable, and a W1C of the other bits
+    with case.sync():
+        status_is(case, "STATUS after a commit has loaded", both, COMMIT_DONE)
+        case.write(dm.ADDR_IRQ_ENABLE, dm.STAT_READY)
+        irq_is(case, 0, prompt=True, hold=True)
+        case.write(dm.ADDR_IRQ_ENABLE, COMMIT_DONE)
+        irq_is(case, 1, prompt=True, hold=True)
+        case.write(dm.ADDR_STATUS, 0xFF)
+        irq_is(case, 1, prompt=True, hold=True)
+        case.write(dm.ADDR_IRQ_ENABLE, COMMIT_BUSY)
+        irq_is(case, 0, prompt=True, hold=True)
+        case.write(dm.ADDR_IRQ_ENABLE, COMMIT_DONE | dm.STAT_READY)
+        irq_is(case, 1, prompt=True, hold=True)
+        case.write(dm.ADDR_STATUS, COMMIT_DONE)
+        irq_is(case, 0, prompt=True)
+        status_is(case, "STATUS after its W1C", both, 0)
+
+    # a withdrawn commit sets nothing, and stat_irq stays low through its frame
+    with case.sync():
+        case.write(dm.ADDR_IRQ_ENABLE, COMMIT_DONE)
+        case.write(dm.ADDR_DETAIL_GAIN, 0x31)
+        case.write(dm.ADDR_COMMIT, 1)
+        status_is(case, "STATUS with a commit pending", both, COMMIT_BUSY)
+        case.write(dm.ADDR_COMMIT, 0)
+        status_is(case, "STATUS after the withdrawal", both, 0)
+        irq_is(case, 0, hold=True)
+    case.frame(picture)
+    case.idle(4200)
+    with case.sync():
+        status_is(case, "STATUS after a frame with no commit", both | dm.STAT_READY, dm.STAT_READY)
+        irq_is(case, 0)
+        case.write(dm.ADDR_STATUS, FULL)
+
+    # Commits in consecutive frames. The second is written, and the bit of
+    # the first cleared, while the first frame runs; the third is written
+    # with the bit still set, which it does not count.
+    with case.sync():
+        case.write(dm.ADDR_IRQ_ENABLE, COMMIT_DONE)
+        case.write(dm.ADDR_COMMIT, 1)
+        irq_is(case, 0)
+    case.frame(picture, lines=2)
+    with case.async_():
+        status_is(case, "STATUS once the first commit has loaded", both, COMMIT_DONE)
+        case.write(dm.ADDR_STATUS, COMMIT_DONE)
+        case.write(dm.ADDR_DETAIL_GAIN, 0x52)
+        case.write(dm.ADDR_COMMIT, 1)
+        status_is(case, "STATUS with the second commit pending", both, COMMIT_BUSY)
+    case.frame(picture, start=False, first_line=2)
+    case.idle(4200)
+    case.frame(picture)
+    case.idle(4200)
+    with case.sync():
+        status_is(case, "STATUS after the second commit", both, COMMIT_DONE)
+        irq_is(case, 1)
+        case.write(dm.ADDR_DETAIL_GAIN, 0x47)
+        case.write(dm.ADDR_COMMIT, 1)
+        status_is(case, "STATUS with a commit pending and the bit left set", both, both)
+    case.frame(picture)
+    case.idle(4200)
+    with case.sync():
+        status_is(case, "STATUS after the third commit", both, COMMIT_DONE)
+        case.write(dm.ADDR_STATUS, COMMIT_DONE)
+        irq_is(case, 0, prompt=True)
+        status_is(case, "STATUS after one W1C", both, 0)
+        case.write(dm.ADDR_STATUS, FULL)
+
+
+def commit_done_sweeps(case, picture):
+    """Host steps swept across a commit's take and load, one pclk cycle a step."""
+    both = COMMIT_DONE | COMMIT_BUSY
+    outside, first, stalled = (dm.pack(picture[5][n:n + dm.LANES]) for n in (10, 20, 30))
+    lead, steps = 4, 28
+
+    # A W1C of COMMIT_DONE and OUTPUT_STALL swept across both events, which
+    # fall at one edge. The first beat is at the output while the stalled one,
+    # 16 cycles later, is at the input, and OUTPUT_STALL is set at the second
+    # edge after that cycle begins, 17 edges after the first beat is taken.
+    # The tuser beat follows the first by 8, so COMMIT_DONE is set 9 edges
+    # later at the same edge. Both bits then read alike after every step, and a
+    # W1C that clears COMMIT_DONE at its own event, or an event one edge off,
+    # shows as the bits differing in the step whose write meets it. The host
+    # waits three cfg_clk cycles so that its write lands mid-sweep. A pass may
+    # skip that step with the phase of cfg_clk, so there are three.
+    with case.sync():
+        case.write(dm.ADDR_STATUS, FULL)
+        case.write(dm.ADDR_IRQ_ENABLE, COMMIT_DONE)
+    case.sweep_begin(1, M_CLEAR, 9)
+    for step in list(range(steps)) * 3:
+        with case.sync():
+            case.write(dm.ADDR_COMMIT, 1)
+            irq_is(case, 0)
+        case.idle(lead)
+        with case.async_():
+            case.wait_host(3)
+            case.write(dm.ADDR_STATUS, dm.OUTPUT_STALL | COMMIT_DONE, race=True)
+        case.idle(step)
+        case.beat(outside)
+        case.idle(7)
+        case.beat(first, sof=True)
+        case.idle(7)
+        case.beat(stalled, stall=True)
+        case.leave_to_timing(dm.OUTPUT_STALL | COMMIT_DONE)
+        case.idle(40)
+        with case.sync():
+            case.read_split(dm.ADDR_STATUS, dm.OUTPUT_STALL | COMMIT_DONE, SEL_ALIKE, 1)
+            case.irq_status()
+            case.write(dm.ADDR_STATUS, FULL)
+            irq_is(case, 0, prompt=True)
+    case.sweep_end()
+
+    # STATUS read across the load: COMMIT_BUSY falls at the edge that sets COMMIT_DONE
+    case.sweep_begin(2, M_READ_AFTER, 9)
+    for step in list(range(steps)) * 2:
+        with case.sync():
+            case.write(dm.ADDR_STATUS, COMMIT_DONE)
+            case.write(dm.ADDR_COMMIT, 1)
+        case.idle(lead)
+        with case.async_():
+            case.wait_host(1)
+            case.read_split(dm.ADDR_STATUS, both, SEL_SINGLE, 2, free=dm.SOF_EARLY)
+        case.idle(step)
+        case.beat(first, sof=True)
+        case.idle(40)
+    case.sweep_end()
+
+    # A second commit written across the take of the first. Before it, it is
+    # the same commit; from the take on, the first still sets COMMIT_DONE and
+    # the second stays pending.
+    case.sweep_begin(3, M_COMMIT_TAKE, 9)
+    for step in list(range(steps)) * 2:
+        with case.sync():
+            case.write(dm.ADDR_STATUS, FULL)
+            case.write(dm.ADDR_COMMIT, 1)
+        case.idle(lead)
+        with case.async_():
+            case.write(dm.ADDR_COMMIT, 1, race=True)
+        case.idle(step)
+        case.beat(first, sof=True)
+        case.idle(40)
+        with case.sync():
+            entry = case.read_split(dm.ADDR_STATUS, COMMIT_BUSY, SEL_ALIKE, 3)
+            expect(case, "COMMIT_DONE after two commits met", entry["d0"] & COMMIT_DONE, COMMIT_DONE)
+            case.read_split(dm.ADDR_COMMIT, 1, SEL_ALIKE, 4)
+            case.write(dm.ADDR_COMMIT, 0)
+            status_is(case, "STATUS once the second commit is withdrawn", both, COMMIT_DONE)
+    case.sweep_end()
+
+    # IRQ_ENABLE written across the edge that sets COMMIT_DONE, setting bit 9
+    # in sweep 10 and clearing it in sweep 11. The bit is set in every step,
+    # and stat_irq ends at the new enable.
+    for sweep, old, new in ((10, 0, COMMIT_DONE), (11, COMMIT_DONE, 0)):
+        case.sweep_begin(sweep, M_ENABLE_ON if new else M_ENABLE_OFF, 9)
+        for step in range(steps):
+            with case.sync():
+                case.write(dm.ADDR_STATUS, FULL)
+                case.write(dm.ADDR_IRQ_ENABLE, old)
+                case.write(dm.ADDR_COMMIT, 1)
+                irq_is(case, 0)
+            case.idle(lead)
+            with case.async_():
+                case.wait_host(1)
+                case.write(dm.ADDR_IRQ_ENABLE, new)
+            case.idle(step)
+            case.beat(first, sof=True)
+            case.idle(40)
+            with case.sync():
+                status_is(case, "STATUS after an enable write across the load", both, COMMIT_DONE)
+                expect(case, "IRQ_ENABLE after a write across the load", case.read(dm.ADDR_IRQ_ENABLE)["d0"], new)
+                irq_is(case, 1 if new else 0)
+        case.sweep_end()
+
+    # A withdrawal swept across the take. Before the take the commit is gone;
+    # from the take on it is too late, and the commit sets COMMIT_DONE. The
+    # shadow registers hold the active values, so the beat maps alike.
+    case.sweep_begin(12, M_WITHDRAW_TAKE, 9)
+    for step in list(range(steps)) * 2:
+        with case.sync():
+            case.write(dm.ADDR_STATUS, FULL)
+            case.write(dm.ADDR_IRQ_ENABLE, COMMIT_DONE)
+            case.write(dm.ADDR_COMMIT, 1)
+        case.idle(lead)
+        with case.async_():
+            case.write(dm.ADDR_COMMIT, 0, race=True)
+        case.idle(step)
+        case.beat(first, sof=True)
+        case.idle(40)
+        with case.sync():
+            case.read_split(dm.ADDR_STATUS, COMMIT_DONE, SEL_ALIKE, 12)
+            case.irq_status()
+            expect(case, "COMMIT after a withdrawal across the take", case.read(dm.ADDR_COMMIT)["d0"], 0)
+            case.write(dm.ADDR_STATUS, FULL)
+    case.sweep_end()
+
+    # A W1C of COMMIT_DONE swept across the loading of a second commit, with
+    # the bit left set by the first. Up to the load it clears the old bit and
+    # the load sets it again; after the load it clears the new one.
+    case.sweep_begin(13, M_CLEAR_LOADING, 9)
+    for step in range(steps):
+        with case.sync():
+            case.write(dm.ADDR_STATUS, FULL)
+            case.write(dm.ADDR_IRQ_ENABLE, COMMIT_DONE)
+            case.write(dm.ADDR_COMMIT, 1)
+        case.beat(first, sof=True)
+        case.idle(20)
+        with case.sync():
+            case.write(dm.ADDR_COMMIT, 1)
+            status_is(case, "STATUS with a commit done and the next pending", both, both)
+        case.idle(lead)
+        with case.async_():
+            case.wait_host(1)
+            case.write(dm.ADDR_STATUS, COMMIT_DONE, race=True)
+        case.idle(step)
+        case.beat(first, sof=True)
+        case.idle(40)
+        with case.sync():
+            case.read_split(dm.ADDR_STATUS, COMMIT_DONE, SEL_ALIKE, 13)
+            case.irq_status()
+            case.write(dm.ADDR_STATUS, FULL)
+    case.sweep_end()
+
+    # A second commit written across the load of the first. From the take on it
+    # is pending, so COMMIT_BUSY stays set, and the first still sets COMMIT_DONE.
+    case.sweep_begin(14, M_COMMIT_LOAD, 9)
+    for step in list(range(steps)) * 2:
+        with case.sync():
+            case.write(dm.ADDR_STATUS, FULL)
+            case.write(dm.ADDR_IRQ_ENABLE, COMMIT_DONE)
+            case.write(dm.ADDR_COMMIT, 1)
+        case.idle(lead)
+        with case.async_():
+            case.wait_host(2)
+            case.write(dm.ADDR_COMMIT, 1, race=True)
+        case.idle(step)
+        case.beat(first, sof=True)
+        case.idle(40)
+        with case.sync():
+            entry = case.read_split(dm.ADDR_STATUS, COMMIT_BUSY, SEL_ALIKE, 14)
+            expect(case, "COMMIT_DONE after a commit written across the load", entry["d0"] & COMMIT_DONE, COMMIT_DONE)
+            case.read_split(dm.ADDR_COMMIT, 1, SEL_ALIKE, 14)
+            case.write(dm.ADDR_COMMIT, 0)
+            status_is(case, "STATUS once the second commit is withdrawn", both, COMMIT_DONE)
+    case.sweep_end()
+    with case.sync():
+        case.write(dm.ADDR_STATUS, FULL)
+
+
+# first mid-commit reset: its delay after a cfg_clk edge (ps) and the driver's lead (pclk cycles)
+LOADING_DELAY, LOADING_LEAD = 200, 7
+
+
+def commit_done_resets(case, picture, stream):
+    both = COMMIT_DONE | COMMIT_BUSY
+    gain = 0x23
+    case.idle(4200)
+
+    # A register clock reset while a commit loads changes neither the bit nor
+    # its enable. The reset acts two to three cfg_clk cycles after it falls, so
+    # the tuser beat comes 20 cycles after the host may start, and the domain
+    # is held in reset from about the take until well after the load.
+    for delay in (300, 2900):
+        with case.sync():
+            case.write(dm.ADDR_STATUS, FULL)
+            case.write(dm.ADDR_IRQ_ENABLE, COMMIT_DONE | dm.STAT_READY)
+            case.write(dm.ADDR_COMMIT, 1)
+        case.idle(4)
+        with case.async_():
+            case.crst(delay_ps=delay, low_ps=40000)
+        case.idle(20)
+        case.frame(stream, stop=(0, 48))
+        case.idle(30)
+        with case.sync():
+            status_is(case, "STATUS after a register clock reset", both, COMMIT_DONE)
+            expect(case, "IRQ_ENABLE after a register clock reset", case.read(dm.ADDR_IRQ_ENABLE)["d0"],
+                   COMMIT_DONE | dm.STAT_READY)
+            read_id(case)
+            irq_is(case, 1)
+            case.write(dm.ADDR_STATUS, COMMIT_DONE)
+            irq_is(case, 0, prompt=True)
+
+    # A COMMIT write cut by a register clock reset, repeated by the host only
+    # when COMMIT_BUSY and COMMIT_DONE both read clear. At 1.5 ns the host drops
+    # the request before cfg_clk takes it; later it reaches the pixel clock
+    # domain first. Either way exactly one commit is carried out, and the next
+    # shadow write is not locked.
+    with case.sync():
+        case.write(dm.ADDR_STATUS, FULL)
+        case.write(dm.ADDR_IRQ_ENABLE, COMMIT_DONE)
+    for taken in (False, True):
+        for delay in (1500, 5500, 9500):
+            gain += 0x0B
+            sweep = 6 if taken else 5
+            with case.sync():
+                case.write(dm.ADDR_DETAIL_GAIN, gain)
+                case.write_lost(dm.ADDR_COMMIT, 1, delay)
+                read_id(case)
+                if not taken:
+                    entry = case.read_split(dm.ADDR_STATUS, COMMIT_BUSY, SEL_ALIKE, sweep)
+                    expect(case, "STATUS after a cut commit write", entry["d0"] & both, COMMIT_BUSY)
+                    case.write_unless(dm.ADDR_COMMIT, 1, both, sweep)
+                    status_is(case, "STATUS after the host's rule", both, COMMIT_BUSY)
+                    expect(case, "COMMIT after the host's rule", case.read(dm.ADDR_COMMIT)["d0"], 1)
+
+            # The first beats of a frame take the commit if it got through. In
+            # block row 0 the detail gain changes no output, so they map alike.
+            if taken:
+                case.frame(picture, stop=(0, 8))
+                case.idle(40)
+                with case.sync():
+                    entry = case.read_split(dm.ADDR_STATUS, COMMIT_DONE, SEL_ALIKE, sweep)
+                    expect(case, "STATUS after a cut commit write and a frame start", entry["d0"] & both, COMMIT_DONE)
+                    case.write_unless(dm.ADDR_COMMIT, 1, both, sweep, model=False)
+            case.frame(picture)
+            case.idle(4200)
+            with case.sync():
+                status_is(case, "STATUS after the repeated commit's frame", both | dm.WRITE_LOCKED, COMMIT_DONE)
+                irq_is(case, 1)
+                case.write(dm.ADDR_STATUS, FULL)
+                case.write(dm.ADDR_DETAIL_GAIN, gain ^ 0x15)
+                expect(case, "DETAIL_GAIN after the commit", case.read(dm.ADDR_DETAIL_GAIN)["d0"], gain ^ 0x15)
+                status_is(case, "STATUS after a shadow write", both | dm.WRITE_LOCKED, 0)
+
+    # a pixel clock reset clears the bit and its enable
+    with case.sync():
+        case.write(dm.ADDR_IRQ_ENABLE, COMMIT_DONE)
+        case.write(dm.ADDR_COMMIT, 1)
+    case.frame(picture)
+    case.idle(4200)
+    with case.sync():
+        status_is(case, "STATUS after a commit", both, COMMIT_DONE)
+        irq_is(case, 1)
+        case.prst(low_ps=30000)
+        status_is(case, "STATUS after a pixel clock reset", FULL, 0)
+        expect(case, "IRQ_ENABLE after a pixel clock reset", case.read(dm.ADDR_IRQ_ENABLE)["d0"], dm.STAT_READY)
+        read_id(case)
+        irq_is(case, 0)
+
+    # A pixel clock reset while a commit loads, early, midway and late in the
+    # load. The driver starts on the cfg_clk edge before the reset's, so the
+    # reset falls a fixed time after the driver's start and the bench can hold
+    # it to its stages. The commit carries the reset values and the beats stay
+    # in block row 0, so they map alike on either side of the reset.
+    for delay, stages in ((LOADING_DELAY, range(1, 4)), (LOADING_DELAY + 2700, range(4, 7)),
+                          (LOADING_DELAY + 3900, range(6, 9))):
+        with case.sync():
+            case.write(dm.ADDR_IRQ_ENABLE, COMMIT_DONE | dm.STAT_READY)
+            case.write(dm.ADDR_COMMIT, 1)
+        with case.async_():
+            case.wait_host(1)
+            case.follow_host()
+            case.prst_loading(delay, stages)
+        case.idle(LOADING_LEAD)
+        case.frame(stream, stop=(0, 48))
+        case.leave_to_timing(dm.OUTSIDE_BEAT)
+        case.idle(30)
+        with case.sync():
+            status_is(case, "STATUS after a reset in mid-commit", ~dm.OUTSIDE_BEAT & FULL, 0)
+            expect(case, "IRQ_ENABLE after a reset in mid-commit", case.read(dm.ADDR_IRQ_ENABLE)["d0"], dm.STAT_READY)
+            read_id(case)
+            irq_is(case, 0)
+            case.prst()
+
+
 def irq_enable():
     case = Case("irq_enable", 10)
     rng = case.rng
@@ -1536,6 +2010,7 @@
             case.write(dm.ADDR_IRQ_ENABLE, value)
             case.read(dm.ADDR_IRQ_ENABLE)
         case.irq()
+    commit_done_enable(case)
 
     # taken while a commit is busy, which sets no status bit and raises nothing
     with case.sync():
@@ -1552,6 +2027,7 @@
         case.read(dm.ADDR_STATUS)
         case.write(dm.ADDR_STATUS, 0xFF)
         case.irq(prompt=True)
+    commit_done_basics(case, picture)
 
     for bit, event in EVENTS:
         irq_bit(case, bit, event, picture)
@@ -1578,6 +2054,7 @@
     lead, steps = 4, 28
     with case.sync():
         case.write(dm.ADDR_STATUS, 0xFF)
+    case.sweep_begin(7, M_ENABLE_ON, 5)
     for step in range(steps):
         with case.sync():
             case.write(dm.ADDR_STATUS, dm.OUTSIDE_BEAT)
@@ -1592,6 +2069,8 @@
         with case.sync():
             case.read(dm.ADDR_STATUS)
             case.irq()
+    case.sweep_end()
+    case.sweep_begin(8, M_ENABLE_OFF, 5)
     for step in list(range(steps)) * 2:
         with case.sync():
             case.write(dm.ADDR_STATUS, dm.OUTSIDE_BEAT)
@@ -1607,6 +2086,8 @@
             case.read(dm.ADDR_STATUS)
             case.read(dm.ADDR_IRQ_ENABLE)
             case.irq()
+    case.sweep_end()
+    case.sweep_begin(9, M_CLEAR, 5)
     for step in list(range(steps)) * 2:
         case.beat(word)
         case.idle(30)
@@ -1625,6 +2106,8 @@
             case.irq_status()
             case.write(dm.ADDR_STATUS, dm.OUTSIDE_BEAT)
             case.irq(prompt=True)
+    case.sweep_end()
+    commit_done_sweeps(case, picture)
     return case
 
 
@@ -1753,6 +2236,7 @@
         case.write(dm.ADDR_STATUS, dm.STAT_READY)
         case.irq(prompt=True)
         case.read(dm.ADDR_STATUS)
+    commit_done_resets(case, picture, natural(width, 1, rng, shift=37))
     return case
 
 
