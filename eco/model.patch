diff -ru -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -132,6 +132,7 @@
         self.pins = []
         self.crossing_cycles = []
         self.sweep_cycles = []
+        self.polling = False
         self.add(0, "r 0 0")
 
     def add(self, time, text):
@@ -212,6 +213,14 @@
             value = self.overrides[d].get(index)
             self.word(d, self.sources[d](index) if value is None else value)
         self.instant += 1
+        if self.polling:
+            self.read_status()
+
+    def poll(self, on):
+        # while polling, a READ_STATUS follows every instant, one request every 5 link words
+        time = link_edge(self.edge) - 1000
+        self.add(time, "m %d %s" % (time, "poll_begin" if on else "poll_end"))
+        self.polling = on
 
     def hook(self, index, action, before_tag=0):
         self.hooks.setdefault((index, before_tag), []).append(action)
@@ -656,6 +665,19 @@
     return end
 
 
+def cut_status(case, values):
+    # registers away from their reset values, then a status request whose packet the reset will cut;
+    # returns the time of the request's capture edge
+    for address, value in values:
+        case.write_reg(address, value)
+    case.edge += 4
+    case.read_status()
+    return link_edge(case.edge - 1)
+
+
+CUT_AFTER = 170000
+
+
 def resets():
     case = Case("resets", 606)
     rng = case.rng
@@ -669,22 +691,25 @@
     traffic(case, 3000)
     case.read_status()
     end = traffic(case, 2500)
-    case.edge += 2
-    fall = link_edge(case.edge) - 10000
+    request = cut_status(case, [(0, 0), (1, 2), (2, 6), (3, 300), (4, 0x1111), (5, 0x2222), (6, 0x3333), (7, 0x4444)])
+    fall = request + CUT_AFTER
+    case.edge = (fall - model.IN_FIRST) // model.IN_PERIOD + 1
     case.reset(fall)
     case.pin_check(cycle_of(fall) + 10)
     rise, accept = case.release(fall + 300000, move=False)
     first_words(case, accept)
-    notes.append(f"rst_n pulse at {fall} ps in mid-traffic, first word accepted at {link_edge(accept)} ps")
+    notes.append(f"rst_n pulse at {fall} ps in mid-traffic and in mid-status-packet, "
+                 f"first word accepted at {link_edge(accept)} ps, a READ_STATUS")
     case.pin_check(case.now() + 10)
 
     # in_clk domain alone in reset: in_clk stopped across the pulse
     traffic(case, 4000)
     case.read_status()
     case.samples_until(case.now() + 300)
+    request = cut_status(case, [(0, 0), (1, 1), (2, 1), (3, 500), (4, 0x0101), (5, 0x0202), (6, 0x0303), (7, 0x0404)])
     stop = link_edge(case.edge) - 10000
     case.stop_clock("ik", stop, 0)
-    fall = stop + 400000
+    fall = request + CUT_AFTER
     case.reset(fall)
     core = cycle_of(fall + 400000)
     case.sweep_edge(core + 300)
@@ -693,16 +718,18 @@
     case.edge = (restart - model.IN_FIRST) // model.IN_PERIOD + 1
     rise, accept = case.release(fall + 300000, move=False)
     first_words(case, accept)
-    notes.append(f"in_clk stopped from {stop} to {restart} ps across a rst_n pulse, a sweep edge while it is stopped")
+    notes.append(f"in_clk stopped from {stop} to {restart} ps across a rst_n pulse at {fall} ps in mid-status-packet, "
+                 "a sweep edge while it is stopped")
 
     # clk domain alone in reset: clk stopped across the pulse while words keep coming
     traffic(case, 4000)
     case.read_status()
     case.samples_until(case.now() + 300)
-    case.edge += 2
-    stop = link_edge(case.edge) - 20000
+    request = cut_status(case, [(0, 0), (1, 3), (2, 7), (3, 0x1FF), (4, 0), (5, 1), (6, 2), (7, 3)])
+    stop = request + CUT_AFTER
     stop = model.CLK_PERIOD * (stop // model.CLK_PERIOD) + 1000
     case.stop_clock("ck", stop, 0)
+    case.edge = (stop - model.IN_FIRST) // model.IN_PERIOD + 1
     for k in range(12):
         case.word(6, k) if k % 4 == 1 else case.read_status() if k % 4 == 3 else case.sample_instant()
     fall = stop + 300000
@@ -711,7 +738,7 @@
     case.stop_clock("ck", restart, 1)
     rise, accept = case.release(fall + 300000, move=False)
     first_words(case, accept)
-    notes.append(f"clk stopped from {stop} to {restart} ps across a rst_n pulse while link words arrive")
+    notes.append(f"clk stopped from {stop} to {restart} ps in mid-status-packet, across a rst_n pulse while link words arrive")
 
     # spectra after the resets
     case.load_all(kernel_taps(), twiddle_table())
@@ -720,15 +747,39 @@
     return finish(case, notes)
 
 
+READBACK_WRITES = [(0, 0xFFFE), (1, 0xFFFF), (2, 0xFFFD), (3, 0xFFA5), (4, 0x1234), (5, 0xFEDC), (6, 0x0001), (7, 0x8000)]
+
+
 def config():
     case = Case("config", 707)
     case.release(56000)
     taps = kernel_taps()
     case.word(5, 0x1234)
+    case.edge += 8
+
+    # the status packet after reset and after each register write, with bits above each register's width
+    case.read_status()
+    case.edge += 8
+    for address, value in READBACK_WRITES:
+        case.write_reg(address, value)
+        case.read_status()
+        case.edge += 8
+    # WRITE_REG just before and just after READ_STATUS in link order
+    case.write_reg(3, 0x00F0)
+    case.read_status()
+    case.write_reg(3, 0x010F)
+    case.edge += 8
+    case.read_status()
+    case.edge += 8
+    for address, value in sorted(model.REGISTER_RESET.items()):
+        case.write_reg(address, value)
+    case.read_status()
+    case.edge += 8
     case.load_all(taps, twiddle_table())
     hot, cold, scene = smooth_views(case, [[8000, 6000, 7000, 5000], [2000, 1500, 1800, 1200], [5000, 4000, 4500, 3000]])
     case.sources = hot
-    notes = ["a payload word before any header, LINK_ERRORS 11 in all"]
+    notes = ["a payload word before any header, LINK_ERRORS 11 in all",
+             "status packets after reset, after a write of each register and around a write of BAND_START"]
 
     def hot_words(case, edge):
         base = instant_after(case, edge) + 15
@@ -778,6 +829,17 @@
     case.idle_until(target - 1)
     case.read_status()
     notes.append(f"READ_STATUS at cycle {case.now()}, while the packet of detector 0 leaves")
+    # two more requests while the packet leaves: the second waits, the third finds both entries taken
+    case.write_reg(4, 0x0123)
+    case.read_status()
+    case.write_reg(5, 0x0456)
+    case.read_status()
+    case.write_reg(6, 0x0789)
+    chip = case.probe()
+    chip.expectation()
+    assert [s.get("dropped", False) for s in chip.segments[-1].statuses[-3:]] == [False, False, True]
+    notes.append("two more requests while it leaves, with a threshold written before each and after the last; "
+                 "the third finds both snapshot entries taken and gets no packet")
     return finish(case, notes)
 
 
@@ -799,13 +861,14 @@
     run = bist_run(case)
     case.pin_check(int(run["start"][1]) + 100)
     case.idle_until(int(run["start"][1]) + 200)
+    case.write_reg(5, 0x1234)
     case.read_status()
     case.bist()
     case.pin_check(int(run["end"][0]) - 30)
     case.idle_until(int(run["end"][1]) + 50)
     case.pin_check(case.now())
     case.read_status()
-    notes.append(f"BIST run from cycle {run['start']} to {run['end']}")
+    notes.append(f"BIST run from cycle {run['start']} to {run['end']}; a WRITE_REG and READ_STATUS while it runs")
 
     # second run, so the pins are seen to clear at its start
     case.bist()
@@ -883,10 +946,46 @@
 
     # reload, new hot and cold views, resumed scene spectra
     case.load_all(kernel_taps(), twiddle_table())
-    run_views(case, [(HOT, hot, 64), (COLD, cold, 64), (SCENE, scene, 96)])
+    close = run_views(case, [(HOT, hot, 64), (COLD, cold, 64), (SCENE, scene, 96)])
+    polled(case, close, scene, notes)
     return finish(case, notes)
 
 
+def polled(case, close, scene, notes):
+    # READ_STATUS every 5 link words over two scene sweeps of 512 crossings 56 cycles apart, then a
+    # BIST_START under the same polling while the second sweep's detector 1 may or may not have started
+    case.sources = scene
+    case.poll(True)
+    case.samples_until(close + 600)
+    first = next_edge(case, close + 700, resync=False)
+    # With one word in five a request, an instant takes 23.6 cycles, and crossings 48 cycles apart would
+    # fill the queue to its limit; 56 cycles keeps the full sweeps without a drop
+    period = 512 * 56
+    case.samples_until(first + 100)
+    for k in range(3):
+        case.sweep_edge(first + k * period)
+    case.crossings(first + 28, 2 * 512, 56)
+    case.samples_until(first + 2 * period + 1000)
+    chip = case.probe()
+    detectors = [s for s in chip.sweeps if s["t"] == first + period][0]["detectors"]
+    assert len(detectors) == 4, detectors
+    target = (detectors[1]["start"][0] + detectors[1]["start"][1]) // 2
+    case.samples_until(target - 3)
+    case.bist()
+    run = bist_run(case)
+    case.pin_check(int(run["start"][1]) + 100)
+    # the link falls silent just before the earliest end of the run, since the end depends on the drain
+    case.samples_until(int(run["end"][0]) - 60)
+    case.poll(False)
+    stop = case.now()
+    case.pin_check(int(run["end"][0]) - 30)
+    case.idle_until(int(run["end"][1]) + 60)
+    case.pin_check(case.now())
+    case.idle_until(case.now() + model.POLL_GUARD + 500)
+    notes.append(f"READ_STATUS every 5 link words from cycle {close + 600} to {stop}: scene sweeps of 512 crossings "
+                 f"56 cycles apart from cycle {first}, BIST_START at cycle {target}, run from {run['start']} to {run['end']}")
+
+
 def bist_bridge():
     # Run with +bridge=u_ring, with which the SRAM model shorts data bits 5 and 6 of the ring as a wired AND
     case = Case("bist_bridge", 1111, bridged=True)
diff -ru -x __pycache__ a/model/ifp_model.py b/model/ifp_model.py
--- a/model/ifp_model.py
+++ b/model/ifp_model.py
@@ -25,7 +25,11 @@
 SKIP = (1, 4)
 PACKET_LEAD = (1, 64)
 PACKET_CYCLES = 260
-STATUS_CYCLES = 16
+STATUS_WORDS = 14
+STATUS_CYCLES = 2 * STATUS_WORDS
+STATUS_LEAD = (1, 8)
+STATUS_ENTRIES = 2
+POLL_GUARD = 3000
 MARCH_LEAD = (1, 8)
 MARCH = (10240, 10320)
 MARGIN = 2
@@ -163,13 +167,25 @@
     return words
 
 
-def status_words(counters, flags):
-    words = [0x2000] + [min(counters[name], 0xFFFF) for name in COUNTERS[:5]]
+def flag_word(flags):
     bits = flags["kernel"] | flags["twiddle"] << 1 | flags["busy"] << 10
     for d in range(4):
         bits |= flags[f"hot{d}"] << (2 + d) | flags[f"cold{d}"] << (6 + d)
-    words += [bits, min(counters["SWEEPS_ACCEPTED"], 0xFFFF)]
-    return words
+    return bits
+
+
+def config_words(registers):
+    # words 8 to 13: the registers as written by WRITE_REG
+    words = [registers[CTRL] & 1 | (registers[VIEW] & 3) << 1 | (registers[AVG_SHIFT] & 7) << 3,
+             registers[BAND_START] & 0x1FF]
+    return words + [registers[4 + d] & 0xFFFF for d in range(4)]
+
+
+def status_words(counters, flags, registers=None):
+    registers = REGISTER_RESET if registers is None else registers
+    words = [0x2001] + [min(counters[name], 0xFFFF) for name in COUNTERS[:5]]
+    words += [flag_word(flags), min(counters["SWEEPS_ACCEPTED"], 0xFFFF)]
+    return words + config_words(registers)
 
 
 def kernel_tap(coef, p, k):
@@ -317,6 +333,17 @@
         self.pin_changes = []
         self.sweeps = []
         self.end_cycle = INF if stim.end is None else self.cycle(stim.end)
+        # READ_STATUS words captured between the markers poll_begin and poll_end are polled: their packets
+        # are checked against a template, anywhere between the other packets of their stretch
+        self.polls = []
+        for time, name in sorted(stim.markers):
+            if name == "poll_begin":
+                self.polls.append([time, INF])
+            elif name == "poll_end" and self.polls:
+                self.polls[-1][1] = time
+
+    def polled(self, time):
+        return next((i for i, (begin, end) in enumerate(self.polls) if begin <= time < end), None)
 
     def cycle(self, time):
         k = self.clk.next_edge(time)
@@ -411,6 +438,11 @@
         self.fall_cycle = chip.cycle(fall) if fall != INF else INF
         self.limit = min(self.fall_cycle, chip.end_cycle)
         self.clock_stops = [t for t, run in chip.stim.clk_runs if not run]
+        self.cut_limit = self.fall_cycle
+        if fall != INF:
+            for t, run in sorted(chip.stim.clk_runs):
+                if rise < t < fall:
+                    self.cut_limit = (t - CLK_FIRST) // CLK_PERIOD + 1 if not run else self.fall_cycle
 
         self.registers = {address: [((-INF, -INF), -1, value)] for address, value in REGISTER_RESET.items()}
         self.events = []
@@ -462,6 +494,7 @@
             if not chip.in_clk.running(w[0]) or (w[0] - IN_FIRST) % IN_PERIOD:
                 raise StimulusError(f"word at {w[0]} is not on a running in_clk edge")
         for link, (time, tag, data) in enumerate(words):
+            self.word_time = time
             if chip.stim.test_mode_at(time):
                 self.test_mode_word(link, time)
                 continue
@@ -500,7 +533,7 @@
 
     def busy_word(self, link, when, tag, data):
         if tag == 4 and data >> 12 == OP_READ_STATUS:
-            self.statuses.append({"link": link, "when": when})
+            self.status_request(link, when)
         elif tag in (4, 5):
             self.count("CONFIG_IGNORED", link=link, when=when)
         elif tag in (6, 7):
@@ -556,11 +589,19 @@
         elif opcode == OP_BIST_START:
             self.start_bist(link, when, data & 1)
         elif opcode == OP_READ_STATUS:
-            self.statuses.append({"link": link, "when": when})
+            self.status_request(link, when)
         else:
             self.packet = {"op": opcode}
             self.count("LINK_ERRORS", link=link, when=when)
 
+    def status_request(self, link, when):
+        self.statuses.append({"link": link, "when": when, "poll": self.chip.polled(self.word_time)})
+
+    def registers_at(self, link):
+        # the registers as written by WRITE_REG before the given link word
+        return {address: [data for _, written, data in entries if written < link][-1]
+                for address, entries in self.registers.items()}
+
     def payload(self, link, when, data):
         packet = self.packet
         if packet is None or packet["op"] in (OP_BIST_START, OP_READ_STATUS):
@@ -780,7 +821,8 @@
                     values.append(value)
                     flat += equal
                 begin = latest(delay(done, PACKET_LEAD), self.link_free)
-                end = (begin[0] + PACKET_CYCLES, max(begin[1] + PACKET_CYCLES, finished[1]) + STATUS_CYCLES)
+                # a status packet already leaving may hold the packet back by its length
+                end = (begin[0] + PACKET_CYCLES, max(begin[1] + PACKET_CYCLES, finished[1]) + STATUS_CYCLES + STATUS_LEAD[1])
                 self.link_free = end
                 record["packet"] = {"words": spectrum_words(d, sweep["sequence"], values, flat),
                                     "start": begin, "end": end, "possible": False}
@@ -818,9 +860,6 @@
             if packet:
                 self.packets.append(packet)
         self.detectors = []
-        if stop is not None:
-            for status in self.statuses:
-                high = max(high, status["when"][1] + STATUS_CYCLES + 4)
         return (low, high)
 
     def drop_record(self, record):
@@ -855,48 +894,205 @@
         flags = flag_values(certain)
         if uncertain and flag_values(certain + uncertain) != flags:
             raise Ambiguous(f"status at {status['when']} races a flag change")
-        return status_words(counters, flags)
+        return status_words(counters, flags, self.registers_at(status["link"]))
+
+    def poll_template(self, group):
+        # (value, mask, low, high, rising) for each word of a polled packet: the bits that cannot change
+        # over the stretch are checked, and each counter lies between its values at the first and last request
+        first = min(s["when"][0] for s in group)
+        last = max(s["when"][1] for s in group)
+        first_link = min(s["link"] for s in group)
+        last_link = max(s["link"] for s in group)
+        low = {name: 0 for name in COUNTERS}
+        high = {name: 0 for name in COUNTERS}
+        before = []
+        changes = []
+        for event in self.events:
+            if event.get("dropped"):
+                continue
+            if event["link"] is not None:
+                sure = event["link"] < first_link
+                maybe = event["link"] < last_link
+            else:
+                sure = event["when"][1] + MARGIN < first and not event["possible"]
+                maybe = event["when"][0] <= last + MARGIN
+            if event["name"] in COUNTERS:
+                low[event["name"]] += sure
+                high[event["name"]] += maybe
+            elif sure:
+                before.append(event)
+            elif maybe:
+                changes.append(event)
+        flags = flag_values(before)
+        flag_mask = 0xFFFF
+        for event in changes:
+            if event["value"] != flags[event["name"]]:
+                changed = dict(flags, **{event["name"]: event["value"]})
+                flag_mask &= ~(flag_word(flags) ^ flag_word(changed))
+        registers = [config_words(self.registers_at(link)) for link in (first_link, last_link + 1)]
+        words = [(0x2001, 0xFFFF, 0, 0xFFFF, 0)]
+        for name in COUNTERS[:5]:
+            lo, hi = min(low[name], 0xFFFF), min(high[name], 0xFFFF)
+            words.append((lo, 0xFFFF if lo == hi else 0, lo, hi, 1))
+        words.append((flag_word(flags), flag_mask & 0xFFFF, 0, 0xFFFF, 0))
+        lo, hi = min(low["SWEEPS_ACCEPTED"], 0xFFFF), min(high["SWEEPS_ACCEPTED"], 0xFFFF)
+        words.append((lo, 0xFFFF if lo == hi else 0, lo, hi, 1))
+        for a, b in zip(*registers):
+            words.append((a, 0xFFFF if a == b else 0, 0, 0xFFFF, 0))
+        for written in (w for address, entries in self.registers.items() for w in entries):
+            if first_link < written[1] < last_link:
+                raise StimulusError("a register written within a polled stretch")
+        return words
+
+    def link_schedule(self, statuses):
+        # Order the spectrum packets and the status packets on the output link:
+        # packets never interleave; after a status packet a waiting spectrum packet goes first,
+        # otherwise a waiting status packet goes first; two requests can wait, a third gets no packet.
+        packets = self.packets
+        order = []
+        free = (-INF, -INF)
+        last = None
+        queue = []
+        accepted = []
+        si = ri = 0
+
+        def held(request):
+            count = len(queue)
+            for s in accepted:
+                if s in queue:
+                    continue
+                if s["freed"][1] + MARGIN < request["when"][0]:
+                    continue
+                if s["freed"][0] > request["when"][1] + MARGIN:
+                    count += 1
+                    continue
+                raise Ambiguous(f"status at {request['when']} races the snapshot entry freed at {s['freed']}")
+            return count
+
+        def arrive(request):
+            if held(request) >= STATUS_ENTRIES:
+                request["dropped"] = True
+            else:
+                queue.append(request)
+                accepted.append(request)
+
+        while si < len(packets) or ri < len(statuses) or queue:
+            # requests executed before the link is free join the queue in link order
+            while ri < len(statuses) and statuses[ri]["when"][1] + MARGIN < free[0]:
+                arrive(statuses[ri])
+                ri += 1
+            spectrum = packets[si] if si < len(packets) else None
+            if queue:
+                decision = latest(free, queue[0]["when"])
+                waiting = spectrum is not None and last == "status" and \
+                    precedes(spectrum["start"], decision, f"spectrum packet at {spectrum['start']} against "
+                             f"the end of a status packet at {decision}")
+                if not waiting:
+                    status = queue.pop(0)
+                    start = delay(decision, STATUS_LEAD)
+                    end = delay(start, (STATUS_CYCLES, STATUS_CYCLES))
+                    status["freed"] = (start[0], end[1])
+                    status["start"], status["end"] = start, end
+                    order.append(("status", status))
+                    free, last = end, "status"
+                    continue
+                spectrum_first = True
+            elif spectrum is None:
+                arrive(statuses[ri])
+                ri += 1
+                continue
+            elif ri >= len(statuses):
+                spectrum_first = True
+            else:
+                request = statuses[ri]
+                spectrum_first = precedes(spectrum["start"], request["when"], f"spectrum packet at "
+                                          f"{spectrum['start']} against a status at {request['when']}")
+                if spectrum_first and last != "status" and free[1] > -INF and \
+                        precedes(request["when"], free, f"status at {request['when']} against the link free at {free}"):
+                    spectrum_first = False
+                if not spectrum_first:
+                    arrive(request)
+                    ri += 1
+                    continue
+            start = latest(free, spectrum["start"])
+            end = (max(spectrum["end"][0], start[0] + PACKET_CYCLES), max(spectrum["end"][1], start[1] + PACKET_CYCLES))
+            order.append(("spectrum", spectrum))
+            spectrum["placed"] = (start, end)
+            free, last = end, "spectrum"
+            si += 1
+        return order
 
     def output_lines(self):
         packets = self.packets
-        for status in self.statuses:
+        statuses = sorted(self.statuses, key=lambda s: s["link"])
+        exact = [s for s in statuses if s["poll"] is None]
+        polls = {}
+        for status in statuses:
+            if status["poll"] is not None:
+                polls.setdefault(status["poll"], []).append(status)
+        for status in exact:
             when = status["when"]
-            position = 0
-            for i, packet in enumerate(packets):
-                settled = packet["end"] if packet["possible"] else packet["start"]
-                if settled[1] + MARGIN < when[0]:
-                    position = i + 1
-                elif packet["start"][0] > when[1] + MARGIN:
-                    break
+            for group in polls.values():
+                for other in group:
+                    if other["when"][0] - POLL_GUARD <= when[1] and when[0] <= other["when"][1] + POLL_GUARD:
+                        raise Ambiguous(f"status at {when} too close to a polled request at {other['when']}")
+            for packet in packets:
+                if packet["possible"] and packet["start"][0] - STATUS_CYCLES - MARGIN <= when[1] and \
+                        when[0] <= packet["end"][1] + MARGIN:
+                    raise Ambiguous(f"status at {when} falls near a packet that BIST may cut")
+        order = self.link_schedule(exact)
+
+        # a status packet that may still be leaving when the clock stops or the reset comes is cut
+        cut = None
+        for i, (kind, item) in enumerate(order):
+            if kind == "status":
+                item["words"] = self.resolve_status(item)
+                tail = item["end"][1] + MARGIN
+            else:
+                tail = item["placed"][1][1] + MARGIN
+            if tail >= self.limit or (kind == "status" and tail >= self.cut_limit):
+                if kind == "status" and i == len(order) - 1 and self.fall_cycle < INF and \
+                        self.cut_limit <= self.fall_cycle and item["when"][1] + MARGIN < self.cut_limit:
+                    cut = item
                 else:
-                    raise Ambiguous(f"status at {when} races a spectrum packet starting at {packet['start']}")
-            if 0 < position < len(packets) and packets[position - 1]["possible"] and packets[position]["possible"]:
-                raise Ambiguous(f"status at {when} falls inside packets that BIST may cut")
-            previous = packets[position - 1]["end"][1] if position else -INF
-            if max(when[1], previous) + STATUS_CYCLES + MARGIN >= self.limit:
-                raise Ambiguous(f"status at {when} leaves too close to reset or the end")
-            status["position"] = position
-            status["words"] = self.resolve_status(status)
+                    raise Ambiguous(f"{kind} packet at {item.get('when')} leaves too close to reset or the end")
+
+        # the stretch of packet boundaries where each polled group's packets may appear
+        regions = []
+        for number, group in sorted(polls.items()):
+            first = min(s["when"][0] for s in group)
+            last = max(s["when"][1] for s in group)
+            starts = [item["start"] if kind == "status" else item["placed"][0] for kind, item in order]
+            begin = sum(1 for start in starts if start[1] + MARGIN < first)
+            reach = last + STATUS_ENTRIES * (STATUS_CYCLES + STATUS_LEAD[1]) + PACKET_CYCLES + 2 * MARGIN
+            finish = sum(1 for start in starts if start[0] <= reach)
+            if any(kind == "status" for kind, _ in order[begin:finish]):
+                raise Ambiguous("an exact status packet within a polled stretch")
+            regions.append((begin, finish, self.poll_template(group)))
+
         lines = []
-        statuses = sorted(self.statuses, key=lambda s: s["link"])
         in_option = False
-        for i in range(len(packets) + 1):
-            for status in statuses:
-                if status["position"] == i:
-                    if in_option:
-                        lines.append("opt_end")
-                        in_option = False
-                    lines += packet_lines(status["words"])
-            if i == len(packets):
+        for i in range(len(order) + 1):
+            for begin, finish, template in regions:
+                if i == finish:
+                    lines.append("poll_end")
+                if i == begin:
+                    lines.append("poll_begin")
+                    lines += ["pt %04x %04x %04x %04x %d" % word for word in template]
+            if i == len(order):
                 break
-            packet = packets[i]
-            if packet["possible"] and not in_option:
+            kind, item = order[i]
+            possible = kind == "spectrum" and item["possible"]
+            if possible and not in_option:
                 lines.append("opt_begin")
                 in_option = True
-            elif not packet["possible"] and in_option:
+            elif not possible and in_option:
                 lines.append("opt_end")
                 in_option = False
-            lines += packet_lines(packet["words"])
+            if item is cut:
+                lines += ["cut_begin"] + packet_lines(item["words"]) + ["cut_end"]
+            else:
+                lines += packet_lines(item["words"])
         if in_option:
             lines.append("opt_end")
         return lines
diff -ru -x __pycache__ a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -123,7 +123,24 @@
     flags = {name: 0 for name in model.FLAGS}
     flags.update(kernel=1, hot3=1, cold0=1, busy=1)
     status = model.status_words(counters, flags)
-    assert status == [0x2000, 1, 2, 3, 4, 0xFFFF, 1 | 1 << 5 | 1 << 6 | 1 << 10, 6]
+    assert status == [0x2001, 1, 2, 3, 4, 0xFFFF, 1 | 1 << 5 | 1 << 6 | 1 << 10, 6, 0x0019, 0x0040] + [0xFFFF] * 4
+    registers = {0: 0, 1: 2, 2: 5, 3: 0x1A5, 4: 0x1234, 5: 0, 6: 1, 7: 0x8000}
+    assert model.status_words(counters, flags, registers)[8:] == [2 << 1 | 5 << 3, 0x1A5, 0x1234, 0, 1, 0x8000]
+
+
+def test_link_arbitration_and_snapshot_entries():
+    # three requests while a spectrum packet leaves: two wait, the third gets no packet; after a status
+    # packet a waiting spectrum packet goes before the next status packet
+    stim = model.Stimulus()
+    chip = model.Chip(stim)
+    segment = model.Segment.__new__(model.Segment)
+    segment.packets = [{"start": (100, 110), "end": (360, 420), "possible": False},
+                       {"start": (1010, 1015), "end": (1270, 1330), "possible": False}]
+    requests = [{"link": k, "when": (w, w + 2), "poll": None} for k, w in enumerate((200, 220, 240, 1000, 1050))]
+    order = segment.link_schedule(requests)
+    kinds = [(kind, item.get("link")) for kind, item in order]
+    assert kinds == [("spectrum", None), ("status", 0), ("status", 1), ("status", 3), ("spectrum", None), ("status", 4)]
+    assert requests[2].get("dropped") and not requests[3].get("dropped")
 
 
 def test_comparison_detects_a_corrupted_word():
