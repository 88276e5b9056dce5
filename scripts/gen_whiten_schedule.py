#!/usr/bin/env python3
# Whitener issue schedule generator

import argparse
import random
import sys

PERIOD = 68
SPAN = 2 * PERIOD
PORTS = 16
SCALE_TO_MAC = 3    # scaling slot to a MAC that takes its output
MAC_TO_SCALE = 4    # last MAC of a row to the scaling of that row
BEATS = 8
START_PHASE = 62    # a vector starts, and its context is recycled, in this cycle of a frame
LOOKAHEAD = 5       # the table is read this many cycles ahead of each slot
SHARED_ROWS = 10    # rows 0 to 9 finish in the young half, so both vectors share their accumulators


def lane_of(row):
    # Put rows 0, 3, 4, 7, 8, 11, 12 and 15 on lane 0, so that each lane carries 68 operations
    return ((row + 1) >> 1) & 1


def entry_of(k, i):
    return 16 * k - k * (k - 1) // 2 + (i - k)


def word_of(k, i):
    return entry_of(k, i) >> 1


class Schedule:
    # Offsets of one vector's operations; the vector before it runs the same table 68 cycles ahead

    def __init__(self, last, seed):
        self.last = last
        self.rng = random.Random(seed)
        self.lane = {}
        self.word = {}
        self.lane[('S', 0)] = lane_of(0)
        self.word[('S', 0)] = None
        for i in range(1, PORTS):
            self.lane[('C', i)] = lane_of(i)
            self.word[('C', i)] = word_of(i - 1, i)
            self.lane[('S', i)] = lane_of(i)
            self.word[('S', i)] = None
            for k in range(i - 1):
                self.lane[('M', k, i)] = lane_of(i)
                self.word[('M', k, i)] = word_of(k, i)
        self.time = {}
        self.slots = {}

    def scale_time(self, row):
        return 0 if row == 0 else self.time[('C', row)] + MAC_TO_SCALE

    def _put(self, op, offset):
        self.time[op] = offset
        self.slots.setdefault((self.lane[op], offset % PERIOD), set()).add(op)

    def _take(self, op):
        offset = self.time.pop(op)
        self.slots[(self.lane[op], offset % PERIOD)].discard(op)

    def move(self, var, offset):
        self._take(var)
        self._put(var, offset)
        if var[0] == 'C':
            self._take(('S', var[1]))
            self._put(('S', var[1]), offset + MAC_TO_SCALE)

    def window(self, var):
        if var[0] == 'C':
            row = var[1]
            low = max(self.scale_time(row - 1) + SCALE_TO_MAC, (row >> 1) + 1)
            if row < SHARED_ROWS:
                return low, PERIOD - 2
            return low, self.last - MAC_TO_SCALE
        _, k, i = var
        low = max(self.scale_time(k) + SCALE_TO_MAC, (i >> 1) + 1)
        return low, self.time[('C', i)] - 1

    def slot_conflicts(self, op):
        lane = self.lane[op]
        offset = self.time[op]
        residue = offset % PERIOD
        count = len(self.slots[(lane, residue)]) - 1
        if op[0] == 'S':
            count += sum(1 for other in self.slots.get((1 - lane, residue), ()) if other[0] == 'S')
        word = self.word[op]
        if word is not None:
            for other in self.slots.get((1 - lane, residue), ()):
                other_word = self.word[other]
                if other_word is None:
                    continue
                if self.time[other] != offset or (other_word - word) % 3 == 0:
                    count += 1
        return count

    def order_conflicts(self, var):
        low, high = self.window(var)
        offset = self.time[var]
        return max(0, low - offset) + max(0, offset - high)

    def cost_of(self, var):
        cost = self.slot_conflicts(var) + self.order_conflicts(var)
        if var[0] == 'C':
            row = var[1]
            cost += self.slot_conflicts(('S', row))
            for i in range(row + 1, PORTS):
                op = ('C', i) if i == row + 1 else ('M', row, i)
                cost += self.order_conflicts(op)
            for k in range(row - 1):
                cost += self.order_conflicts(('M', k, row))
        return cost

    def total(self):
        cost = 0
        for ops in self.slots.values():
            cost += max(0, len(ops) - 1)
        for residue in range(PERIOD):
            for first in self.slots.get((0, residue), ()):
                for second in self.slots.get((1, residue), ()):
                    if first[0] == 'S' and second[0] == 'S':
                        cost += 1
                    if self.word[first] is None or self.word[second] is None:
                        continue
                    if self.time[first] != self.time[second] or (self.word[first] - self.word[second]) % 3 == 0:
                        cost += 1
        for var in self.time:
            if var[0] in 'CM':
                cost += self.order_conflicts(var)
        return cost

    def search(self, iterations):
        rng = self.rng
        self._put(('S', 0), 0)
        step = self.last / (PORTS - 1)
        for i in range(1, PORTS):
            critical = round(step * i) - MAC_TO_SCALE
            self._put(('C', i), critical)
            self._put(('S', i), critical + MAC_TO_SCALE)
        for i in range(2, PORTS):
            for k in range(i - 1):
                self._put(('M', k, i), 0)
                low, high = self.window(('M', k, i))
                self.move(('M', k, i), rng.randint(low, max(low, high)))
        variables = sorted(op for op in self.time if op[0] in 'CM')
        current = self.total()
        best_seen = current
        stalls = 0
        for iteration in range(iterations):
            if current <= 0:
                current = self.total()
                if current == 0:
                    return True
            var = rng.choice(variables)
            before = self.cost_of(var)
            if before == 0 and rng.random() < 0.9:
                continue
            old = self.time[var]
            low, high = self.window(var)
            low, high = min(low, high), max(low, high)
            candidates = list(range(max(1, low - 2), min(SPAN - 1, high + 3)))
            rng.shuffle(candidates)
            best_offset, best_delta = old, 0
            for offset in candidates[:40]:
                if offset == old:
                    continue
                self.move(var, offset)
                delta = self.cost_of(var) - before
                if delta < best_delta or (delta == best_delta and rng.random() < 0.3):
                    best_offset, best_delta = offset, delta
                self.move(var, old)
            if best_offset != old and (best_delta <= 0 or rng.random() < 0.05):
                self.move(var, best_offset)
                current += best_delta
            if iteration % 5000 == 0:
                current = self.total()
                stalls = stalls + 1 if current >= best_seen else 0
                best_seen = min(best_seen, current)
                if stalls >= 3:
                    for _ in range(6):
                        kicked = rng.choice(variables)
                        low, high = self.window(kicked)
                        if high >= low:
                            self.move(kicked, rng.randint(low, high))
                    current = self.total()
                    best_seen = current
                    stalls = 0
        return self.total() == 0


def build_table(schedule):
    # Expand the offsets into per-cycle entries and check every rule again from scratch
    offsets = dict(schedule.time)
    scale = {row: schedule.scale_time(row) for row in range(PORTS)}
    ops = []
    for op, offset in offsets.items():
        if op[0] == 'S':
            ops.append(dict(offset=offset, lane=lane_of(op[1]), scale=True, k=0, i=op[1]))
        elif op[0] == 'C':
            ops.append(dict(offset=offset, lane=lane_of(op[1]), scale=False, k=op[1] - 1, i=op[1]))
        else:
            ops.append(dict(offset=offset, lane=lane_of(op[2]), scale=False, k=op[1], i=op[2]))
    first_push = scale[PORTS - 1] + SCALE_TO_MAC - (BEATS - 1)

    errors = []
    by_slot = {}
    for op in ops:
        if not 0 <= op['offset'] < SPAN:
            errors.append(f"operation outside the vector's life: {op}")
        key = (op['lane'], op['offset'] % PERIOD)
        if key in by_slot:
            errors.append(f"two operations on lane {key[0]} in cycle {key[1]}")
        by_slot[key] = op
    last_mac = {}
    for op in ops:
        if op['scale']:
            continue
        i, k = op['i'], op['k']
        if op['offset'] < scale[k] + SCALE_TO_MAC:
            errors.append(f"MAC ({k},{i}) before w{k} is ready")
        if op['offset'] < (i >> 1) + 1:
            errors.append(f"MAC ({k},{i}) before its accumulator is loaded")
        last_mac[i] = max(last_mac.get(i, -1), op['offset'])
        if i < SHARED_ROWS and op['offset'] + 1 >= PERIOD:
            errors.append(f"MAC ({k},{i}) uses a shared accumulator in the old half")
    for i in range(1, PORTS):
        critical = scale[i] - MAC_TO_SCALE
        if last_mac[i] != critical:
            errors.append(f"row {i}: the scaling does not follow its last MAC by {MAC_TO_SCALE} cycles")
        macs = [op for op in ops if not op['scale'] and op['i'] == i]
        if len(macs) != i or len({op['offset'] for op in macs}) != i:
            errors.append(f"row {i}: wrong MAC count")
    for residue in range(PERIOD):
        first = by_slot.get((0, residue))
        second = by_slot.get((1, residue))
        if first is None or second is None:
            continue
        if first['scale'] and second['scale']:
            errors.append(f"cycle {residue}: two scalings")
        if first['scale'] or second['scale']:
            continue
        word_first = word_of(first['k'], first['i'])
        word_second = word_of(second['k'], second['i'])
        if first['offset'] != second['offset']:
            errors.append(f"cycle {residue}: reads of two vectors")
        elif (word_first - word_second) % 3 == 0:
            errors.append(f"cycle {residue}: two reads in one macro")
    if len(ops) != PORTS * (PORTS + 1) // 2:
        errors.append("wrong operation count")
    recycle = PERIOD + START_PHASE - LOOKAHEAD
    if any(op['offset'] + 3 > recycle for op in ops) or first_push + BEATS > recycle:
        errors.append("the old vector still works when its context is recycled")
    for beat in range(BEATS):
        ready = max(scale[2 * beat], scale[2 * beat + 1]) + SCALE_TO_MAC
        if first_push + beat < ready:
            errors.append(f"beat {beat} pushed before its outputs are ready")
    for op in ops:
        op['word'] = 0 if op['scale'] else word_of(op['k'], op['i'])
        op['upper'] = 0 if op['scale'] else entry_of(op['k'], op['i']) & 1
        op['w_bypass'] = int(not op['scale'] and op['offset'] == scale[op['k']] + SCALE_TO_MAC)
        before = by_slot.get((op['lane'], (op['offset'] - 1) % PERIOD))
        op['acc_bypass'] = int(not op['scale'] and before is not None and not before['scale']
                               and before['offset'] == op['offset'] - 1 and before['i'] == op['i'])
    return by_slot, scale, first_push, errors


def lane_field(op):
    if op is None:
        return 0, "idle"
    old = int(op['offset'] >= PERIOD)
    value = 1 << 21
    value |= int(op['scale']) << 20
    value |= old << 19
    value |= op['k'] << 15
    value |= op['i'] << 11
    value |= op['word'] << 4
    value |= op['upper'] << 3
    value |= op['acc_bypass'] << 2
    value |= op['w_bypass'] << 1
    vector = "old" if old else "young"
    if op['scale']:
        text = f"{vector} scale {op['i']}"
    else:
        text = f"{vector} MAC ({op['k']},{op['i']})"
    return value, text


def write_table(path, by_slot, scale, first_push, last):
    lines = []
    lines.append("// Whitener issue schedule, generated by scripts/gen_whiten_schedule.py")
    lines.append("")
    lines.append("package ice_whiten_schedule;")
    lines.append("")
    lines.append("  // frame of two vectors in flight, and the accumulator split")
    lines.append(f"  localparam int PERIOD = {PERIOD};")
    lines.append(f"  localparam int START_PHASE = {START_PHASE};")
    lines.append(f"  localparam int LOOKAHEAD = {LOOKAHEAD};")
    lines.append(f"  localparam int SHARED_ROWS = {SHARED_ROWS};")
    lines.append("")
    lines.append(f"  // Scalings end at offset {scale[PORTS - 1]} (search bound {last}) and beats are pushed from offset {first_push}.")
    lines.append("  // Per lane: [21] valid, [20] scale, [19] old vector, [18:15] k, [14:11] i, [10:4] word,")
    lines.append("  // [3] upper entry, [2] accumulator bypass, [1] w bypass. Push: [4] valid, [3] old vector, [2:0] beat.")
    lines.append("  function automatic logic [48:0] schedule_entry(input logic [6:0] residue);")
    lines.append("    case (residue)")
    for residue in range(PERIOD):
        fields = []
        texts = []
        push_value = 0
        for lane in (0, 1):
            value, text = lane_field(by_slot.get((lane, residue)))
            fields.append(value)
            texts.append(f"lane {lane}: {text}")
        for beat in range(BEATS):
            offset = first_push + beat
            if offset % PERIOD == residue:
                old = int(offset >= PERIOD)
                push_value = 0x10 | (old << 3) | beat
                texts.append(f"push {'old' if old else 'young'} beat {beat}")
        lines.append(f"      // {', '.join(texts)}")
        lines.append(f"      7'd{residue}: return {{5'h{push_value:02x}, 22'h{fields[1]:06x}, 22'h{fields[0]:06x}}};")
    lines.append("      default: return '0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Search the whitener's issue schedule and write it as a package.")
    parser.add_argument("--last", type=int, default=110, help="latest offset of the last scaling")
    parser.add_argument("--seeds", type=int, default=40)
    parser.add_argument("--iterations", type=int, default=400000)
    parser.add_argument("--output", default="rtl/ice_whiten_schedule.sv")
    args = parser.parse_args()
    for seed in range(args.seeds):
        print(f"searching with seed {seed}", flush=True)
        schedule = Schedule(args.last, seed)
        if not schedule.search(args.iterations):
            continue
        by_slot, scale, first_push, errors = build_table(schedule)
        if errors:
            for error in errors:
                print(f"error: {error}", file=sys.stderr)
            return 1
        write_table(args.output, by_slot, scale, first_push, args.last)
        print(f"wrote {args.output}: scalings at {[scale[row] for row in range(PORTS)]}, first beat at offset {first_push}")
        return 0
    print(f"error: no schedule found within offset {args.last}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
