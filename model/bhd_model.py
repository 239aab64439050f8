TEMPLATES = 24
SLOTS = 3564
IDENTITY = 0xB4
REVISION = 1

# Cycles around a status change in which status bits 3:1 are not judged
STATUS_GUARD = 12


class Stimulus:
    """Per-cycle port values, where a cycle without an entry carries no word."""

    def __init__(self, cycles):
        self.cycles = cycles
        self.rst_n = [0] * cycles
        self.near = {}
        self.far = {}
        self.hit = {}                # cycle -> (config, orbit, data)


def signed15(value):
    value &= 0x7FFF
    return value - 0x8000 if value & 0x4000 else value


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def tracklets(words):
    """Four (position, angle) tuples or None for one station's window."""
    result = [None] * 4
    for index, word in enumerate(words[:2]):
        for half in range(2):
            tracklet = (word >> (32 * half)) & 0xFFFFFFFF
            if tracklet >> 31:
                result[2 * index + half] = (signed15(tracklet >> 16), signed15(tracklet))
    return result


class Config:
    """Register state as written by packets."""

    def __init__(self):
        self.templates = [(0, 0, 0, 0, False)] * TEMPLATES
        self.gain = [0] * 4
        self.offset = [0] * 4
        self.shift = 0
        self.run = 0

    def copy(self):
        other = Config()
        other.templates = list(self.templates)
        other.gain = list(self.gain)
        other.offset = list(self.offset)
        other.shift = self.shift
        other.run = self.run
        return other


class Window:
    def __init__(self, start, slot, orbit, align, config, mask_valid):
        self.start = start
        self.slot = slot
        self.orbit = orbit
        self.align = align
        self.config = config
        self.mask_valid = mask_valid
        self.word = None
        self.near = []
        self.far = []
        self.error = False
        self.count = 0
        self.last_word = None


def crossing_flags(window):
    """Halo, matched-pair count, group hits and valid-pair flag of a crossing."""
    near = tracklets(window.near)
    far = tracklets(window.far)
    enabled = [t for t in enumerate(window.config.templates) if t[1][4]]
    any_valid = False
    halo = False
    matched = 0
    groups = 0
    for n in range(4):
        for f in range(4):
            if near[n] is None or far[f] is None:
                continue
            any_valid = True
            position = signed16(far[f][0] - near[n][0])
            angle = signed16(far[f][1] - near[n][1])
            hit = False
            for index, (plo, phi, alo, ahi, _) in enabled:
                if plo <= position <= phi and alo <= angle <= ahi:
                    hit = True
                    groups |= 1 << (index % 8)
            if hit:
                halo = True
                matched += 1
    return any_valid, halo, matched, groups


class Model:
    def __init__(self, stimulus):
        self.stimulus = stimulus
        self.trigger = {}            # cycle -> (word, last tracklet cycle or None)
        self.replies = {}            # cycle -> (header cycle, register, written before, written after)
        self.events = {}             # counter -> list of (earliest, latest) cause cycles
        self.status = []             # per cycle (synchronized, learning, mask valid)
        self.averages = {}           # slot -> list of four averages
        self.vetoes = {}             # (align, orbit, slot) -> four veto bits
        self.history = {}            # register -> list of (cycle, value)
        self.event_log = {}          # read header cycle -> counter events when queued
        self.notes = []
        self.align = 0
        self.reset_state(0)

    # RESET

    def reset_state(self, cycle):
        self.accepting = False
        self.synced = False
        self.phase = 0
        self.slot = 0
        self.orbit = 0
        self.window = None
        self.finished = []           # closed windows waiting for their trigger cycle
        self.pending_updates = []
        self.queue = []
        self.reads = []
        self.parser = None
        self.written = Config()
        self.applied = Config()
        self.run_all = {}
        self.events = {name: [] for name in range(1, 7)}
        self.last_sync = None
        self.last_write = None
        self.held_phase = None       # (cycle, phase) of the output cycle after a resynchronization
        for register in (0, 7, 8, 9, 10, 11):
            self.history.setdefault(register, []).append((cycle, 0))

    def event(self, counter, earliest, latest=None):
        self.events[counter].append((earliest, earliest if latest is None else latest))

    # TIMEBASE

    def run(self):
        stim = self.stimulus
        for cycle in range(stim.cycles):
            self.emit(cycle)
            if stim.rst_n[cycle] == 0:
                self.reset_state(cycle)
                self.status.append((0, 0, 0))
                continue
            if cycle < 2 or stim.rst_n[cycle - 1] == 0 or stim.rst_n[cycle - 2] == 0:
                self.status.append((0, 0, 0))
                continue
            self.step(cycle)
            self.status.append(self.status_now())
        return self

    def status_now(self):
        learning = self.synced and self.orbit == 0
        valid = 0
        if self.window is not None:
            valid = self.window.mask_valid
        return (int(self.synced), int(learning), int(valid))

    def advance(self):
        if not self.accepting:
            self.accepting = True
            self.phase = 0
            self.slot = 0
            return False
        self.phase += 1
        if self.phase == 3:
            self.phase = 0
            self.slot += 1
            if self.slot == SLOTS:
                self.slot = 0
                if self.synced:
                    self.orbit += 1
                return True
        return False

    def step(self, cycle):
        stim = self.stimulus
        wrapped = self.advance()
        hit = stim.hit.get(cycle)
        marker = hit is not None and not hit[0] and hit[1]

        if marker:
            at_zero = self.phase == 0 and self.slot == 0
            if not self.synced:
                self.synchronize(cycle, resync=False)
            elif not at_zero:
                self.event(1, cycle)
                self.synchronize(cycle, resync=True)
        elif self.synced and wrapped:
            self.event(1, cycle)

        self.apply_updates(cycle)

        if self.synced and self.phase == 0:
            self.open_window(cycle)

        for station, words in (("near", stim.near), ("far", stim.far)):
            if cycle in words and self.synced:
                window = self.window
                listed = getattr(window, station)
                if len(listed) >= 2:
                    window.error = True
                    self.event(6, cycle)
                else:
                    listed.append(words[cycle])
                    window.last_word = cycle

        if hit is not None:
            config, orbit, data = hit
            if config:
                if self.phase == 0:
                    self.event(4, cycle)
                else:
                    self.parse(cycle, data)
            elif not orbit and self.phase != 0:
                if not self.synced:
                    self.notes.append("count word outside phase 0 while unsynchronized at %d" % cycle)
                self.event(4, cycle)
            elif self.synced:
                self.window.count = data

        if self.synced and self.phase == 2:
            self.close_window(cycle)

        self.queue_reads(cycle)

    def synchronize(self, cycle, resync):
        if not resync and (self.queue or self.reads):
            self.notes.append("reply waiting at a first marker at %d" % cycle)
        if self.last_write is not None and cycle - self.last_write < 12:
            self.notes.append("configuration write close before a synchronizing marker at %d" % cycle)
        if self.last_sync is not None and cycle - self.last_sync < 12:
            self.notes.append("synchronizing markers closer than 12 cycles at %d" % cycle)
        if resync:
            self.held_phase = (cycle + 1, (self.phase + 1) % 3)
            kept = []
            for window in self.finished:
                if cycle - 6 <= window.start <= cycle - 1:
                    self.event(2, cycle)
                else:
                    kept.append(window)
            self.finished = kept
            if self.window is not None and self.window.start >= cycle - 2:
                self.event(2, cycle)
            self.pending_updates = []
        self.window = None
        self.synced = True
        self.phase = 0
        self.slot = 0
        self.orbit = 0
        self.align += 1
        self.last_sync = cycle

    # CROSSINGS

    def open_window(self, cycle):
        self.applied = self.written.copy()
        key = (self.align, self.orbit)
        self.run_all[key] = self.run_all.get(key, True) and bool(self.applied.run)
        mask_valid = (self.orbit >= 2
                      and self.run_all.get((self.align, self.orbit - 1), False)
                      and self.run_all[key])
        self.window = Window(cycle, self.slot, self.orbit, self.align, self.applied, mask_valid)

    def close_window(self, cycle):
        window = self.window
        config = window.config
        any_valid, halo, matched, groups = crossing_flags(window)
        run = config.run
        veto = 0
        if run and window.mask_valid:
            veto = self.vetoes[(window.align, window.orbit - 1, window.slot)]
        clean = run and window.mask_valid and any_valid and not halo and veto == 0 and not window.error
        word = window.slot
        word |= veto << 12
        word |= int(bool(run and halo)) << 16
        word |= int(bool(clean)) << 17
        word |= matched << 18
        word |= groups << 23
        word |= int(window.error) << 31
        window.word = word
        self.finished.append(window)
        self.update(window)

    def update(self, window):
        config = window.config
        learning = window.orbit == 0
        averages = []
        veto = 0
        old = self.averages.get(window.slot)
        for half in range(4):
            count = (window.count >> (8 * half)) & 0xFF
            if learning:
                averages.append(count * 256)
                continue
            if old is None:
                raise RuntimeError("normal update of slot %d with no average" % window.slot)
            average = old[half]
            averages.append(average + ((count * 256 - average) >> config.shift))
            if count * 4096 > average * config.gain[half] + config.offset[half] * 4096:
                veto |= 1 << half
        self.pending_updates.append((window.start + 5, window, averages, veto))

    def apply_updates(self, cycle):
        kept = []
        for due, window, averages, veto in self.pending_updates:
            if due == cycle:
                self.averages[window.slot] = averages
                self.vetoes[(window.align, window.orbit, window.slot)] = veto
            else:
                kept.append((due, window, averages, veto))
        self.pending_updates = kept

    # OUTPUTS

    def emit(self, cycle):
        for window in self.finished:
            if window.start + 8 == cycle:
                self.trigger[cycle] = (window.word, window.last_word)
                self.finished.remove(window)
                break
        if not self.queue or not self.accepting:
            return
        phase = (self.phase + 1) % 3
        if self.held_phase is not None and self.held_phase[0] == cycle:
            phase = self.held_phase[1]
        if phase == 2:
            return
        header, register, before, after = self.queue[0]
        if header + 3 > cycle:
            return
        if cycle in self.trigger:
            raise RuntimeError("reply and trigger word meet at %d" % cycle)
        self.queue.pop(0)
        self.replies[cycle] = (header, register, before, after)

    # CONFIGURATION

    def parse(self, cycle, word):
        header = word >> 31
        if self.parser is not None:
            if not header:
                self.parser["payload"].append(word & 0xFFFF)
                if len(self.parser["payload"]) == 4:
                    self.finish_template(cycle)
                return
            self.event(3, cycle)
            self.parser = None
        if not header:
            self.event(3, cycle)
            return
        opcode = (word >> 24) & 0x7F
        index = (word >> 16) & 0xFF
        argument = word & 0xFFFF
        if opcode == 1:
            self.parser = {"index": index, "enable": argument & 1, "payload": [], "header": cycle}
        elif opcode == 2:
            if index >= 4:
                self.event(3, cycle)
                return
            self.written.gain[index] = argument & 0xFF
            self.written.offset[index] = argument >> 8
            self.history[8 + index].append((cycle, argument))
            self.last_write = cycle
        elif opcode == 3:
            self.written.shift = argument & 0xF
            self.history[7].append((cycle, argument & 0xF))
            self.last_write = cycle
        elif opcode == 4:
            self.written.run = argument & 1
            self.history[0].append((cycle, argument & 1))
            self.last_write = cycle
        elif opcode == 5:
            self.reads.append((cycle, index))
        else:
            self.event(3, cycle)

    def finish_template(self, cycle):
        parser = self.parser
        self.parser = None
        if parser["index"] >= TEMPLATES:
            self.event(3, parser["header"], cycle)
            return
        self.last_write = cycle
        bounds = [signed16(value) for value in parser["payload"]]
        self.written.templates[parser["index"]] = tuple(bounds) + (bool(parser["enable"]),)

    def queue_reads(self, cycle):
        kept = []
        for header, register in self.reads:
            if header + 1 != cycle:
                kept.append((header, register))
                continue
            self.event_log[header] = {name: list(entries) for name, entries in self.events.items()}
            waiting = len(self.queue)
            if waiting >= 4:
                self.notes.append("reply queue overflow at %d" % cycle)
                self.event(5, cycle)
                continue
            self.queue.append((header, register, self.value_at(register, header - 1),
                               self.value_at(register, cycle)))
        self.reads = kept

    def value_at(self, register, cycle):
        if register not in self.history:
            return None
        value = 0
        for changed, written in self.history[register]:
            if changed <= cycle:
                value = written
        return value

    # REPLY VALUES

    def reply_value(self, header, register, before, after):
        """Lower bound, upper bound and judged bits of one reply."""
        if register in (1, 2, 3, 4, 5, 6):
            low = sum(1 for early, late in self.events_at(header)[register] if late <= header - 4)
            high = sum(1 for early, late in self.events_at(header)[register] if early <= header + 1)
            return min(low, 0xFFFF), min(high, 0xFFFF), 0xFFFFFFFF
        if register in (7, 8, 9, 10, 11):
            if before != after:
                self.notes.append("register %d written around its read at %d" % (register, header))
                return 0, 0, 0
            return after, after, 0xFFFFFFFF
        if register != 0:
            return 0, 0, 0xFFFFFFFF
        value = (IDENTITY << 24) | (TEMPLATES << 16) | (REVISION << 4)
        mask = 0xFFFFFFFE
        if before == after:
            value |= after
            mask |= 1
        around = self.status[max(0, header - STATUS_GUARD):header + STATUS_GUARD + 1]
        for bit, position in ((0, 1), (1, 2), (2, 3)):
            values = set(entry[bit] for entry in around)
            if len(values) == 1:
                value |= values.pop() << position
            else:
                mask &= ~(1 << position)
        return value & mask, value & mask, mask

    def events_at(self, header):
        return self.event_log[header]


def simulate(stimulus):
    """Run the model and return it with the judged value of every reply."""
    model = Model(stimulus).run()
    replies = {}
    for cycle, (header, register, before, after) in model.replies.items():
        replies[cycle] = model.reply_value(header, register, before, after)
    return model, replies
