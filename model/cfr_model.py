import math

CPGS_PER_STAGE = 5
TAPS = 256
CENTRE_TAP = 128
SCALE_ENTRIES = 64
LATENCY = 296
STAGE_LATENCY = 143
BROADCAST_CPG = 7

FULL_BUDGET = 0xFFFFFFFF
MAX_THRESHOLD = 0xFFFFF
HALF_SPLIT = 2048
UNIT_SPLIT = 4096

ADDR_ID = 0x0000
ADDR_CTRL = 0x0001
ADDR_STATUS = 0x0002
ADDR_S1_THRESHOLD = 0x0004
ADDR_S1_SHIFT = 0x0005
ADDR_S1_GUARD = 0x0006
ADDR_S2_THRESHOLD = 0x0008
ADDR_S2_SHIFT = 0x0009
ADDR_S2_GUARD = 0x000A
ADDR_BUDGET_G = 0x0010
ADDR_BUDGET_L = 0x0011
ADDR_ENERGY_G = 0x0012
ADDR_ENERGY_L = 0x0013
ADDR_SPLIT = 0x0014
ADDR_S1_SCALE = 0x0100
ADDR_S2_SCALE = 0x0140
ADDR_KERNEL = 0x8000

CTRL_BYPASS = 0x1
CTRL_STAGE2_EN = 0x2

STATUS_BYPASS = 0x01
STATUS_STAGE2_EN = 0x02
STATUS_PENDING = 0x04
STATUS_BUDGET_PENDING = 0x08
STATUS_G_EXHAUSTED = 0x10
STATUS_L_EXHAUSTED = 0x20

KERNEL_GSM = 0
KERNEL_LTE = 1

SETTING_FIELDS = {
    ADDR_CTRL: (0x3, CTRL_BYPASS | CTRL_STAGE2_EN),
    ADDR_S1_THRESHOLD: (0xFFFFF, MAX_THRESHOLD),
    ADDR_S1_SHIFT: (0xF, 0),
    ADDR_S1_GUARD: (0xFF, 0),
    ADDR_S2_THRESHOLD: (0xFFFFF, MAX_THRESHOLD),
    ADDR_S2_SHIFT: (0xF, 0),
    ADDR_S2_GUARD: (0xFF, 0),
}

STAGE_SETTING_ADDRESSES = (
    (ADDR_S1_THRESHOLD, ADDR_S1_SHIFT, ADDR_S1_GUARD),
    (ADDR_S2_THRESHOLD, ADDR_S2_SHIFT, ADDR_S2_GUARD),
)


def id_value(cpgs=CPGS_PER_STAGE):
    return 0xCF520100 | cpgs


def round_shift(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_sample(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_sample(i, q):
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


def pack_tap(i, q):
    return (i & 0xFFF) | ((q & 0xFFF) << 12)


def unpack_tap(word):
    return to_signed(word, 12), to_signed(word >> 12, 12)


def magnitude2(i, q):
    return (i * i + q * q + 2048) >> 12


def error_energy(i, q):
    return (i * i + q * q + 128) >> 8


def split_ratio(gsm, lte):
    total = gsm + lte
    if total == 0:
        return None
    return ((gsm << 13) // total + 1) >> 1


def scale_index(mag2, threshold, shift):
    return min(max(mag2 - threshold, 0) >> shift, SCALE_ENTRIES - 1)


def scale_entry(threshold, shift, index):
    # each entry is taken at the middle of its index interval of mag2
    mag2 = threshold + (index << shift) + ((1 << shift) >> 1)
    if mag2 <= 0:
        return 0
    scale = 1.0 - math.sqrt(threshold / mag2)
    return max(0, min(4095, math.floor(scale * 4096 + 0.5)))


def split_error(split, error):
    gsm = tuple(round_shift(split * part, 12) for part in error)
    lte = tuple(part - g for part, g in zip(error, gsm))
    return gsm, lte


class UnloadedTap(Exception):
    pass


class Allocator:
    def __init__(self, cpgs=CPGS_PER_STAGE):
        self.cpgs = cpgs
        self.reset()

    def reset(self):
        self.busy = [0] * self.cpgs
        self.distance = 255
        self.alloc = False
        self.onehot = 0
        self.history = [False] * 4

    def clock(self, active, exhausted, cand_valid, cand_mag2, next_mag2, guard):
        enabled = active and all(self.history) and not exhausted
        free = [index for index, count in enumerate(self.busy) if count == 0]
        decide = (cand_valid and cand_mag2 > next_mag2 and enabled
                  and bool(free) and self.distance >= guard)
        chosen = free[0] if decide else None

        self.history = [active] + self.history[:3]
        if not active:
            self.busy = [0] * self.cpgs
            self.distance = 255
            self.alloc = False
            self.onehot = 0
            return None

        self.busy = [max(count - 1, 0) for count in self.busy]
        if decide:
            self.busy[chosen] = 255
            self.distance = 1
        else:
            self.distance = min(self.distance + 1, 255)
        self.alloc = decide
        self.onehot = (1 << chosen) if decide else 0
        return chosen


class Detector:
    def __init__(self):
        self.reset()

    def reset(self):
        self.table = [0] * SCALE_ENTRIES
        self.square = (0, 0)
        self.delayed = [(0, 0)] * 4
        self.mag2 = 0
        self.mag2_previous = 0
        self.candidate = False
        self.index = 0
        self.cand_mag2 = 0
        self.scale = 0
        self.product = (0, 0)
        self.error = (0, 0)
        self.weighted = (0, 0)
        self.error_delayed = (0, 0)
        self.eg = (0, 0)
        self.el = (0, 0)

    def clock(self, x, threshold, shift, split):
        mag2 = self.mag2
        x4 = self.delayed[3]

        # error path
        self.eg = (round_shift(self.weighted[0], 12), round_shift(self.weighted[1], 12))
        self.el = (self.error_delayed[0] - self.eg[0], self.error_delayed[1] - self.eg[1])
        self.weighted = (split * self.error[0], split * self.error[1])
        self.error_delayed = self.error
        self.error = (round_shift(self.product[0], 16), round_shift(self.product[1], 16))
        self.product = (x4[0] * self.scale, x4[1] * self.scale)
        self.scale = self.table[self.index]

        # candidate
        self.candidate = mag2 > threshold and mag2 >= self.mag2_previous
        self.index = scale_index(mag2, threshold, shift)
        self.cand_mag2 = mag2
        self.mag2_previous = mag2

        # magnitude
        self.mag2 = (self.square[0] + self.square[1] + 2048) >> 12
        self.square = (x[0] * x[0], x[1] * x[1])
        self.delayed = [x] + self.delayed[:3]


class Cpg:
    def __init__(self):
        self.kernel = [[None, None] for _ in range(TAPS)]
        self.reset()

    def reset(self):
        self.start = False
        self.start_chain = [False, False, False]
        self.address = None
        self.sram_word = None
        self.tap = None
        self.error = ((0, 0), (0, 0))
        self.product = None
        self.pulse = (0, 0)

    def idle(self):
        return (not self.start and not any(self.start_chain) and self.address is None
                and self.sram_word is None and self.tap is None and self.product is None
                and self.pulse == (0, 0))

    def clock(self, start, error_broadcast, active):
        if not active:
            if not self.idle():
                self.reset()
            return
        if not start and self.idle():
            return

        # pulse and products
        if self.product is None:
            self.pulse = (0, 0)
        else:
            self.pulse = (round_shift(self.product[0], 6), round_shift(self.product[1], 6))
        self.product = None if self.tap is None else self.multiply(self.tap)
        if self.start_chain[2]:
            self.error = error_broadcast

        # kernel read
        self.tap = self.sram_word
        self.sram_word = None if self.address is None else self.kernel[self.address]
        if self.start_chain[0]:
            self.address = 0
        elif self.address is not None and self.address < TAPS - 1:
            self.address += 1
        else:
            self.address = None

        self.start_chain = [self.start] + self.start_chain[:2]
        self.start = start

    def multiply(self, word):
        real = 0
        imag = 0
        for (ei, eq), tap in zip(self.error, word):
            if ei == 0 and eq == 0:
                continue
            if tap is None:
                raise UnloadedTap("a CPG played a kernel tap that was never written")
            hi, hq = tap
            real += ei * hi - eq * hq
            imag += ei * hq + eq * hi
        return real, imag


class PulseSum:
    def __init__(self):
        self.reset()

    def reset(self):
        self.first = (0, 0)
        self.second = (0, 0)

    def clock(self, pulses, active):
        if not active:
            self.reset()
            return
        self.second = self.first
        self.first = (sum(p[0] for p in pulses), sum(p[1] for p in pulses))


class DelayLine:
    def __init__(self, length):
        self.length = length
        self.reset()

    def reset(self):
        self.line = [(False, 0, 0)] * self.length
        self.position = 0

    def shift(self, word):
        oldest = self.line[self.position]
        self.line[self.position] = word
        self.position = (self.position + 1) % self.length
        return oldest


INACTIVE_SETTINGS = (False, MAX_THRESHOLD, 0, 0)


class Stage:
    def __init__(self, cpgs=CPGS_PER_STAGE):
        self.cpgs = cpgs
        self.detector = Detector()
        self.allocator = Allocator(cpgs)
        self.cpg = [Cpg() for _ in range(cpgs)]
        self.pulse_sum = PulseSum()
        self.delay = DelayLine(STAGE_LATENCY - 1)
        self.clipped = 0
        self.reset()

    def reset(self):
        self.detector.reset()
        self.allocator.reset()
        for cpg in self.cpg:
            cpg.reset()
        self.pulse_sum.reset()
        self.delay.reset()
        self.input = (False, 0, 0)
        self.output = (False, 0, 0)
        self.settings = [INACTIVE_SETTINGS, INACTIVE_SETTINGS]
        self.tracker_copies = [(HALF_SPLIT, False), (HALF_SPLIT, False)]
        self.clear_broadcast()

    def clear_broadcast(self):
        self.start_broadcast = [False] * self.cpgs
        self.error_broadcast = ((0, 0), (0, 0))
        self.alloc_chain = [False] * 5
        self.energy = None
        self.energy_out = (False, 0, 0)

    def charge(self):
        # the activity of cycle p+11 also gates the charge, one cycle beyond what the clearing covers
        return self.energy_out if self.settings[1][0] else (False, 0, 0)

    def allocator_inputs(self):
        active, _, _, guard = self.settings[1]
        detector = self.detector
        return (active, self.tracker_copies[1][1], detector.candidate,
                detector.cand_mag2, detector.mag2, guard)

    def clock(self, word, settings, split, exhausted):
        active, threshold, shift, _ = self.settings[1]
        detector = self.detector
        onehot = self.allocator.onehot
        alloc = self.allocator.alloc
        error = (detector.eg, detector.el)
        pulses = [cpg.pulse for cpg in self.cpg]
        pulse_sum = self.pulse_sum.second

        # allocation and detection
        decision = self.allocator.clock(*self.allocator_inputs())
        detector.clock(self.input[1:], threshold, shift, self.tracker_copies[1][0])

        # pulse generation
        for index, cpg in enumerate(self.cpg):
            cpg.clock(self.start_broadcast[index], self.error_broadcast, active)
        self.pulse_sum.clock(pulses, active)

        # subtract and saturate
        valid, xi, xq = self.delay.shift(self.input)
        if valid:
            yi = xi - pulse_sum[0]
            yq = xq - pulse_sum[1]
            self.output = (True, saturate(yi, 16), saturate(yq, 16))
            if self.output[1:] != (yi, yq):
                self.clipped += 1
        else:
            self.output = (False, 0, 0)

        # broadcast and energy registers
        if active:
            if self.energy is None:
                self.energy_out = (False, 0, 0)
            else:
                self.energy_out = (True,) + self.energy
            if self.alloc_chain[4]:
                gsm, lte = self.error_broadcast
                self.energy = (error_energy(*gsm), error_energy(*lte))
            else:
                self.energy = None
            self.alloc_chain = [alloc] + self.alloc_chain[:4]
            self.start_broadcast = [bool(onehot >> index & 1) for index in range(self.cpgs)]
            self.error_broadcast = error
        else:
            self.clear_broadcast()

        # settings in force, two registers behind the block
        self.settings = [settings, self.settings[0]]
        self.tracker_copies = [(split, exhausted), self.tracker_copies[0]]
        self.input = word
        return decision


class BudgetTracker:
    def __init__(self):
        self.reset()

    def reset(self):
        self.budget = [FULL_BUDGET, FULL_BUDGET]
        self.ratio = split_ratio(FULL_BUDGET, FULL_BUDGET)
        self.shadow = [FULL_BUDGET, FULL_BUDGET]
        self.shadow_ratio = self.ratio
        self.timer = 0
        self.pending = False
        self.charge = [0, 0]
        self.totals = [0, 0]
        self.snapshot = [0, 0]
        self.split = HALF_SPLIT
        self.phase = 0
        self.operands = (0, 0)
        self.write = None

    def remaining(self):
        return [max(budget - total, 0) for budget, total in zip(self.budget, self.totals)]

    def exhausted(self):
        return self.remaining() == [0, 0]

    def clock(self, strobe, stage_energies):
        remaining_g, remaining_l = self.remaining()

        # split, in order of priority
        if strobe:
            if self.pending and self.timer == 0:
                self.budget = list(self.shadow)
                self.ratio = self.shadow_ratio
                self.pending = False
            if self.ratio is not None:
                self.split = self.ratio
        elif remaining_g == 0 and remaining_l != 0:
            self.split = 0
        elif remaining_l == 0 and remaining_g != 0:
            self.split = UNIT_SPLIT
        elif remaining_g == 0 and remaining_l == 0:
            pass
        elif self.phase == 15 and sum(self.operands) != 0:
            self.split = split_ratio(*self.operands)

        # divider
        if self.phase == 0:
            self.operands = (remaining_g, remaining_l)
        self.phase = 0 if strobe else (self.phase + 1) & 15

        # window totals
        if strobe:
            self.snapshot = self.totals
            self.totals = list(self.charge)
        else:
            self.totals = [min(total + charge, FULL_BUDGET)
                           for total, charge in zip(self.totals, self.charge)]
        self.charge = [0, 0]
        for valid, gsm, lte in stage_energies:
            if valid:
                self.charge[0] += gsm
                self.charge[1] += lte

        # ratio of the written budgets
        if self.timer:
            self.timer -= 1
        if self.write is not None:
            index, value = self.write
            self.shadow[index] = value
            self.shadow_ratio = split_ratio(*self.shadow)
            self.timer = 16
            self.pending = True
            self.write = None


class RegisterFile:
    def __init__(self):
        self.reset()

    def reset(self):
        self.shadow = {address: value for address, (_, value) in SETTING_FIELDS.items()}
        self.in_force = dict(self.shadow)
        self.pending = False
        self.write = None

    def bypass(self):
        return bool(self.in_force[ADDR_CTRL] & CTRL_BYPASS)

    def stage_settings(self):
        ctrl = self.in_force[ADDR_CTRL]
        active = not ctrl & CTRL_BYPASS
        settings = []
        for stage, addresses in enumerate(STAGE_SETTING_ADDRESSES):
            enabled = active and (stage == 0 or bool(ctrl & CTRL_STAGE2_EN))
            settings.append((enabled,) + tuple(self.in_force[address] for address in addresses))
        return settings

    def clock(self, strobe):
        if strobe:
            self.in_force = dict(self.shadow)
            self.pending = False
        if self.write is not None:
            address, value = self.write
            if address in self.shadow:
                self.shadow[address] = value
            self.pending = True
            self.write = None


class Cfr:
    def __init__(self, cpgs=CPGS_PER_STAGE):
        self.cpgs = cpgs
        self.stages = [Stage(cpgs), Stage(cpgs)]
        self.registers = RegisterFile()
        self.tracker = BudgetTracker()
        self.cycle = 0
        self.reset()

    def reset(self):
        for stage in self.stages:
            stage.reset()
        self.registers.reset()
        self.tracker.reset()
        self.port_in = (False, False, 0, 0)
        self.transfer_in = (False, 0, 0)
        self.transfer_mid = [(False, 0, 0)] * 3
        self.transfer_out = [(False, 0, 0)] * 3
        self.port_out = (False, 0, 0)
        self.kernel_write = None
        self.scale_write = None

    def load_port(self, word):
        strobe = bool(word >> 33 & 1)
        valid = bool(word >> 32 & 1)
        i, q = unpack_sample(word) if valid else (0, 0)
        self.port_in = (strobe, valid, i, q)

    def output_word(self):
        valid, i, q = self.port_out
        return (int(valid) << 32) | pack_sample(i, q)

    def clock(self, next_word):
        strobe = self.port_in[0]
        settings = self.registers.stage_settings()
        split = self.tracker.split
        exhausted = self.tracker.exhausted()
        energies = [stage.charge() for stage in self.stages]
        stage1_out = self.stages[0].output
        stage2_out = self.stages[1].output

        self.tracker.clock(strobe, energies)
        self.registers.clock(strobe)
        decisions = (
            self.stages[0].clock(self.transfer_in, settings[0], split, exhausted),
            self.stages[1].clock(self.transfer_mid[2], settings[1], split, exhausted),
        )

        # host writes to tables and kernels
        if self.scale_write is not None:
            stage, index, value = self.scale_write
            self.stages[stage].detector.table[index] = value
            self.scale_write = None
        if self.kernel_write is not None:
            stage, cpgs, kernel, tap, value = self.kernel_write
            for cpg in cpgs:
                self.stages[stage].cpg[cpg].kernel[tap][kernel] = value
            self.kernel_write = None

        # transfer and port registers
        self.port_out = self.transfer_out[2]
        self.transfer_out = [stage2_out] + self.transfer_out[:2]
        self.transfer_mid = [stage1_out] + self.transfer_mid[:2]
        self.transfer_in = self.port_in[1:]
        self.load_port(next_word)
        self.cycle += 1
        return decisions

    def status(self):
        ctrl = self.registers.in_force[ADDR_CTRL]
        remaining_g, remaining_l = self.tracker.remaining()
        value = ctrl & (STATUS_BYPASS | STATUS_STAGE2_EN)
        if self.registers.pending:
            value |= STATUS_PENDING
        if self.tracker.pending:
            value |= STATUS_BUDGET_PENDING
        if remaining_g == 0:
            value |= STATUS_G_EXHAUSTED
        if remaining_l == 0:
            value |= STATUS_L_EXHAUSTED
        return value

    def access(self, write, address, data=0):
        refused = (True, 0)
        registers = self.registers
        tracker = self.tracker

        if address in SETTING_FIELDS:
            if write:
                registers.write = (address, data & SETTING_FIELDS[address][0])
                return False, 0
            return False, registers.shadow[address]

        if address in (ADDR_BUDGET_G, ADDR_BUDGET_L):
            index = address - ADDR_BUDGET_G
            if write:
                tracker.write = (index, data & FULL_BUDGET)
                registers.write = (address, data & FULL_BUDGET)
                return False, 0
            return False, tracker.shadow[index]

        read_only = {
            ADDR_ID: lambda: id_value(self.cpgs),
            ADDR_STATUS: self.status,
            ADDR_ENERGY_G: lambda: tracker.snapshot[0],
            ADDR_ENERGY_L: lambda: tracker.snapshot[1],
            ADDR_SPLIT: lambda: tracker.split,
        }
        if address in read_only:
            return refused if write else (False, read_only[address]())

        if ADDR_S1_SCALE <= address < ADDR_S1_SCALE + 2 * SCALE_ENTRIES:
            if not registers.bypass():
                return refused
            stage, index = divmod(address - ADDR_S1_SCALE, SCALE_ENTRIES)
            if write:
                self.scale_write = (stage, index, data & 0xFFF)
                return False, 0
            return False, self.stages[stage].detector.table[index]

        if address & 0xE000 == ADDR_KERNEL:
            stage = address >> 12 & 1
            cpg = address >> 9 & 7
            kernel = address >> 8 & 1
            tap = address & 0xFF
            if not registers.bypass():
                return refused
            if cpg >= self.cpgs and cpg != BROADCAST_CPG:
                return refused
            if write:
                cpgs = range(self.cpgs) if cpg == BROADCAST_CPG else [cpg]
                self.kernel_write = (stage, list(cpgs), kernel, tap, unpack_tap(data))
                return False, 0
            if cpg == BROADCAST_CPG:
                return refused
            value = self.stages[stage].cpg[cpg].kernel[tap][kernel]
            if value is None:
                raise UnloadedTap("kernel read of a tap that was never written")
            return False, pack_tap(*value)

        return refused


class Simulation:
    """Runs the block against a stimulus with host accesses and core resets at fixed cycles."""

    def __init__(self, stim, accesses=(), resets=(), cpgs=CPGS_PER_STAGE, record=False):
        self.stim = stim
        self.accesses = sorted(accesses, key=lambda item: item[0])
        self.resets = list(resets)
        self.cpgs = cpgs
        self.record = record

    def run(self):
        cycles = len(self.stim)
        block = Cfr(self.cpgs)
        in_reset = bytearray(cycles + 1)
        for first, last in self.resets:
            for cycle in range(max(first, 0), min(last, cycles + 1)):
                in_reset[cycle] = 1
        by_cycle = {}
        for number, (cycle, write, address, data) in enumerate(self.accesses):
            if cycle in by_cycle:
                raise ValueError("two host accesses land in cycle %d" % cycle)
            by_cycle[cycle] = (number, write, address, data)

        outputs = [0] * cycles
        results = [None] * len(self.accesses)
        decisions = ([], [])
        allocator_inputs = ([], [])
        stage_io = ([], [])
        if not in_reset[0]:
            block.load_port(self.stim[0])

        for cycle in range(cycles):
            outputs[cycle] = block.output_word()
            if cycle in by_cycle:
                number, write, address, data = by_cycle[cycle]
                if in_reset[cycle] or in_reset[cycle + 1]:
                    raise ValueError("host access in cycle %d meets a core reset" % cycle)
                results[number] = block.access(write, address, data)
            if self.record:
                for stage, inputs in zip(block.stages, allocator_inputs):
                    inputs.append(stage.allocator_inputs())
                for stage, log in zip(block.stages, stage_io):
                    log.append((stage.input, stage.output))

            if in_reset[cycle + 1]:
                block.reset()
                made = (None, None)
            else:
                following = self.stim[cycle + 1] if cycle + 1 < cycles else 0
                made = block.clock(following)
            block.cycle = cycle + 1
            for log, decision in zip(decisions, made):
                log.append(decision)

        self.block = block
        self.outputs = outputs
        self.results = results
        self.decisions = decisions
        self.allocator_inputs = allocator_inputs
        self.stage_io = stage_io
        return self

    def decision_list(self, stage):
        """(decision cycle, stage sample, CPG) for each allocation of a stage."""
        made = []
        for cycle, cpg in enumerate(self.decisions[stage]):
            if cpg is not None:
                made.append((cycle, cycle - 3, cpg))
        return made


def cancellation_errors(simulation, threshold, stage=0, tolerance=0.1, spacing=TAPS):
    """Lists the isolated peaks of a stage that do not leave it with mag2 close to the threshold."""
    io = simulation.stage_io[stage]
    made = simulation.decision_list(stage)
    errors = []
    for _, sample, cpg in made:
        if any(other != sample and abs(other - sample) < spacing for _, other, _ in made):
            continue
        out_cycle = sample + STAGE_LATENCY
        if out_cycle >= len(io):
            continue
        valid, yi, yq = io[out_cycle][1]
        got = magnitude2(yi, yq)
        if not valid or abs(got - threshold) > tolerance * threshold:
            errors.append((sample, cpg, got))
    return errors
