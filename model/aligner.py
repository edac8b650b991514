"""Group FIFOs and sample alignment, cycle by cycle on clk_smp."""

import frames

FIFO_SAMPLES = 8
SLOT_CYCLES = 8
QUIET_CYCLES = 48
FIRST_RELEASE_LIMIT = 5

# A sample is seen by the aligner COMMIT_CYCLES after the cycle that follows its last row. Room is
# by index alone: sample n + 8 may start while sample n is still being read, because its rows are
# written behind the reads. The start rule then limits the skew to 40 cycles at every slot phase.
COMMIT_CYCLES = 1


class Entry:
    def __init__(self, number, row):
        self.number = number
        self.rows = [row]
        self.ready = None
        self.free = None


class Group:
    def __init__(self, enabled):
        self.enabled = enabled
        self.quiet = 0
        self.started = False
        self.base = 0
        self.fifo = {}
        self.window = None
        self.window_state = None
        self.discards = 0
        self.missing = 0
        self.discarded_flag = False

    def discard(self):
        self.discards += 1
        self.discarded_flag = True

    def room(self, number, next_index):
        # A sample eight or more ahead of the next release has no place of its own
        return number < next_index + FIFO_SAMPLES

    def holds(self, number, cycle):
        entry = self.fifo.get(number % FIFO_SAMPLES)
        if entry is None or entry.number != number or entry.free is not None:
            return None
        if entry.ready is None or entry.ready > cycle:
            return None
        return entry

    def lose_window(self):
        if self.window_state == "writing":
            del self.fifo[self.window % FIFO_SAMPLES]
        if self.window_state != "lost":
            self.discard()
        self.window_state = "lost"

    def clock(self, cycle, valid, start, row, rows, next_index):
        start = start and valid
        if not self.started:
            if not start:
                return
            self.started = True
            self.base = cycle
        number, position = divmod(cycle - self.base, SLOT_CYCLES)
        if position >= rows:
            return

        # Frame-start cycle
        if position == 0:
            self.window = number
            self.window_state = "absent"
            if start and self.room(number, next_index):
                self.fifo[number % FIFO_SAMPLES] = Entry(number, row)
                self.window_state = "writing"
            elif start or valid:
                self.lose_window()
            return

        # Following rows
        if self.window_state == "writing":
            if valid and not start:
                entry = self.fifo[number % FIFO_SAMPLES]
                entry.rows.append(row)
                if len(entry.rows) == rows:
                    entry.ready = cycle + 1 + COMMIT_CYCLES
                    self.window_state = "done"
            else:
                self.lose_window()
        elif self.window_state == "absent" and (valid or start):
            self.lose_window()


class Frame:
    def __init__(self, cycle, index, group_status, samples):
        self.cycle = cycle
        self.index = index
        self.group_status = group_status
        self.samples = samples


class Aligner:
    def __init__(self, channels, slot_offset=0):
        self.channels = channels
        self.rows = frames.rows_per_sample(channels)
        self.slot_offset = slot_offset
        self.groups = [Group(False) for _ in range(frames.GROUPS)]
        self.armed = False
        self.aligned = False
        self.index = 0
        self.frames_released = 0

    def restart(self, group_enable):
        """Reset, realign or acquisition resume: FIFOs emptied, numbering and release cleared."""
        for group_number, group in enumerate(self.groups):
            fresh = Group(bool((group_enable >> group_number) & 1))
            fresh.discards = group.discards
            fresh.missing = group.missing
            self.groups[group_number] = fresh
        self.armed = False
        self.aligned = False
        self.index = 0

    def release(self, cycle):
        enabled = [group for group in self.groups if group.enabled]
        if not self.aligned:
            every_first = all(group.holds(0, cycle) for group in enabled)
            some_late = any(group.holds(FIRST_RELEASE_LIMIT, cycle) for group in enabled)
            if not (every_first or some_late):
                return None
            self.aligned = True
            self.index = 0
        else:
            self.index += 1

        status = []
        samples = frames.zero_samples(self.channels)
        for group_number, group in enumerate(self.groups):
            if not group.enabled:
                status.append(frames.DISABLED)
                continue

            # Stale samples
            for entry in group.fifo.values():
                if entry.free is None and entry.ready is not None and entry.ready <= cycle \
                        and entry.number < self.index:
                    entry.free = cycle + 1
                    group.discard()

            # Sample n or zeros
            entry = group.holds(self.index, cycle)
            if entry is not None:
                bits = frames.PRESENT
                entry.free = cycle
                values = [value for row in entry.rows for value in row]
                samples[group_number] = values[:self.channels]
            else:
                bits = frames.MISSING
                group.missing += 1
            if group.discarded_flag:
                bits |= frames.DISCARDED
                group.discarded_flag = False
            status.append(bits)
        self.frames_released += 1
        return Frame(cycle, self.index, status, samples)

    def step(self, cycle, inputs):
        """inputs[g] = (valid, frame_start, row); returns the frame released on a slot start."""
        frame = None
        if not self.armed:
            self.armed = all(group.quiet >= QUIET_CYCLES for group in self.groups if group.enabled)
        if self.armed and (cycle - self.slot_offset) % SLOT_CYCLES == 0:
            frame = self.release(cycle)
        for group, (valid, start, row) in zip(self.groups, inputs):
            if not group.enabled:
                continue
            if self.armed:
                next_index = self.index + 1 if self.aligned else 0
                group.clock(cycle, valid, start, row, self.rows, next_index)
            else:
                group.quiet = 0 if valid else group.quiet + 1
        return frame


# Digitizer traffic

def drive(channels, offsets, sent, cycles, source, faults=()):
    """Per-cycle inputs of every group; group g starts digitizer sample m on cycle 8 m + offsets[g].

    faults holds (kind, group, sample, row) with kind "no_start", "extra_start" or "gap".
    """
    rows = frames.rows_per_sample(channels)
    idle = (False, False, (0, 0, 0))
    inputs = [[idle] * frames.GROUPS for _ in range(cycles)]
    for group in range(frames.GROUPS):
        for sample in sent[group]:
            values = source(sample)[group] + [0] * (3 * rows - channels)
            for row in range(rows):
                cycle = SLOT_CYCLES * sample + offsets[group] + row
                if 0 <= cycle < cycles:
                    inputs[cycle][group] = (True, row == 0, tuple(values[3 * row:3 * row + 3]))
    for kind, group, sample, row in faults:
        cycle = SLOT_CYCLES * sample + offsets[group] + row
        valid, start, values = inputs[cycle][group]
        if kind == "no_start":
            inputs[cycle][group] = (valid, False, values)
        elif kind == "extra_start":
            inputs[cycle][group] = (True, True, values)
        elif kind == "gap":
            inputs[cycle][group] = (False, False, values)
    return inputs


def restart_run(channels, offsets, slot_offset, samples, source, group_enable=0xFF, faults=(),
                stopped=None, lead_in=()):
    """Restart on cycle 0 in mid-traffic, a pause long enough for the quiet rule, then traffic.

    lead_in lists digitizer samples still sent after the restart, before the pause. stopped maps
    a group to the samples, counted from the pause, that it does not send. Returns the released
    frames, the digitizer sample that becomes sample 0, and the aligner.
    """
    skew = max(offsets) - min(offsets)
    first = max(lead_in, default=-1) + 3 + (QUIET_CYCLES + skew) // SLOT_CYCLES
    sent = []
    for group in range(frames.GROUPS):
        numbers = list(range(-4, 0)) + list(lead_in) + list(range(first, first + samples))
        if stopped and group in stopped:
            numbers = [m for m in numbers if m - first not in stopped[group]]
        sent.append(numbers)
    cycles = SLOT_CYCLES * (first + samples + FIFO_SAMPLES + 2) + max(offsets)
    inputs = drive(channels, offsets, sent, cycles, source, [
        (kind, group, first + sample, row) for kind, group, sample, row in faults])

    aligner = Aligner(channels, slot_offset)
    aligner.restart(group_enable)
    released = []
    for cycle in range(cycles):
        frame = aligner.step(cycle, inputs[cycle])
        if frame is not None:
            released.append(frame)
    return released, first, aligner
