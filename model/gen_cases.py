import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cfr_model import (  # noqa: E402
    ADDR_BUDGET_G, ADDR_BUDGET_L, ADDR_CTRL, ADDR_ENERGY_G, ADDR_ENERGY_L, ADDR_ID,
    ADDR_KERNEL, ADDR_S1_GUARD, ADDR_S1_SCALE, ADDR_S1_SHIFT, ADDR_S1_THRESHOLD,
    ADDR_S2_GUARD, ADDR_S2_SCALE, ADDR_S2_SHIFT, ADDR_S2_THRESHOLD, ADDR_SPLIT,
    ADDR_STATUS, Allocator, BROADCAST_CPG, BudgetTracker, CENTRE_TAP, CPGS_PER_STAGE,
    FULL_BUDGET, KERNEL_GSM, KERNEL_LTE, LATENCY, SCALE_ENTRIES, STATUS_BUDGET_PENDING,
    STATUS_G_EXHAUSTED, STATUS_L_EXHAUSTED, STATUS_PENDING, TAPS, UNIT_SPLIT,
    Simulation, cancellation_errors, pack_sample, pack_tap, scale_entry,
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

CORE_NS = 6.51
CFG_CYCLES = 20.0 / CORE_NS
RESET_NS = 160

OP_WRITE = 1
OP_READ = 2
OP_CORE_RESET = 3
OP_CFG_RESET = 4

# stage sample p of a block input taken by the input port register in cycle c
STAGE1_DELAY = 2
STAGE2_DELAY = 149
DECISION = 3
FIRST_TAP = 12
SETTLE = 3

# a write started this many cycles before a strobe lands 3 to 14 cycles before it in every profile
LATE_START = 16

THRESHOLD = 0x10000
SHIFT = 13

# host timing in core cycles from the start of an operation. A register access takes about nine
# clk_cfg cycles and a kernel access ten, and the early and late profiles bound them on each side.
PROFILES = {
    "nominal": dict(offset=CFG_CYCLES + 3, register=9, kernel=10, pin=0.5,
                    assert_delay=3, release_delay=3, ready=3, cfg_hold=True),
    "early": dict(offset=2, register=7, kernel=8, pin=0.0,
                  assert_delay=1, release_delay=1, ready=1, cfg_hold=False),
    "late": dict(offset=2 * CFG_CYCLES + 6, register=12, kernel=13, pin=1.0,
                 assert_delay=5, release_delay=6, ready=5, cfg_hold=True),
}


def kernel_address(stage, cpg, kernel, tap):
    return ADDR_KERNEL | stage << 12 | cpg << 9 | kernel << 8 | tap


def is_kernel(address):
    return address & 0xE000 == ADDR_KERNEL


def clamp(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def quantize(value, scale, bits):
    return clamp(math.floor(value * scale + 0.5), bits)


def sample_word(z, valid=True):
    i = quantize(z.real, 32768, 16)
    q = quantize(z.imag, 32768, 16)
    return (int(valid) << 32) | pack_sample(i, q)


def raw_word(i, q, valid=True):
    return (int(valid) << 32) | pack_sample(i, q)


def polar(amplitude, phase):
    return complex(amplitude * math.cos(phase), amplitude * math.sin(phase))


def base_kernel(kernel):
    # windowed sinc, narrow for the GSM carriers and wide for the LTE resource blocks
    bandwidth, offset = (0.04, 0.03) if kernel == KERNEL_GSM else (0.12, -0.02)
    taps = []
    for tap in range(TAPS):
        t = tap - CENTRE_TAP
        window = 0.5 + 0.5 * math.cos(math.pi * t / CENTRE_TAP)
        shape = 1.0 if t == 0 else math.sin(math.pi * bandwidth * t) / (math.pi * bandwidth * t)
        h = window * shape * polar(1.0, 2 * math.pi * offset * t)
        taps.append((quantize(h.real, 1024, 12), quantize(h.imag, 1024, 12)))
    taps[CENTRE_TAP] = (1024, 0)
    return taps


BASE_KERNELS = {KERNEL_GSM: base_kernel(KERNEL_GSM), KERNEL_LTE: base_kernel(KERNEL_LTE)}


def cpg_taps(stage, cpg, kernel):
    """Taps that differ from the broadcast kernel in one CPG."""
    sign = 1 if kernel == KERNEL_GSM else -1
    changed = {}
    for number, tap in enumerate((CENTRE_TAP - 9 - 3 * cpg, CENTRE_TAP + 17 + 5 * cpg + stage,
                                  CENTRE_TAP + 60 - 7 * cpg)):
        i, q = BASE_KERNELS[kernel][tap]
        step = 96 * (cpg + 1) + 16 * number
        changed[tap] = (clamp(i + sign * step, 12), clamp(q - step // 2, 12))
    return changed


class HostOp:
    __slots__ = ("kind", "start", "address", "data", "length", "compared")

    def __init__(self, kind, start, address=0, data=0, length=0, compared=True):
        self.kind = kind
        self.start = start
        self.address = address
        self.data = data
        self.length = length
        self.compared = compared


def landings(ops, profile):
    """Landing cycles of the host accesses and core-reset windows for one timing profile."""
    timing = PROFILES[profile]
    free = 0.0
    accesses = []
    resets = []
    for number, op in enumerate(ops):
        begin = max(op.start, free)
        if op.kind in (OP_WRITE, OP_READ):
            land = math.ceil(begin + timing["offset"])
            accesses.append((land, op.kind == OP_WRITE, op.address, op.data, number))
            duration = timing["kernel"] if is_kernel(op.address) else timing["register"]
            free = begin + duration * CFG_CYCLES
        elif op.kind == OP_CORE_RESET:
            pin = begin + timing["pin"] * CFG_CYCLES
            length = op.length / CORE_NS
            resets.append((math.floor(pin) + timing["assert_delay"],
                           math.floor(pin + length) + timing["release_delay"]))
            free = pin + length + timing["ready"] * CFG_CYCLES
        elif timing["cfg_hold"]:
            free = begin + (timing["pin"] + timing["ready"]) * CFG_CYCLES + op.length / CORE_NS
    return accesses, resets, free


class Case:
    def __init__(self, name, seed, dont_care=False):
        self.name = name
        self.rnd = random.Random(seed)
        self.stim = []
        self.ops = []
        self.cursor = 8
        self.dont_care = dont_care

    # stimulus
    def extend(self, cycles):
        if len(self.stim) < cycles:
            self.stim.extend([0] * (cycles - len(self.stim)))

    def put(self, cycle, word):
        self.extend(cycle + 1)
        self.stim[cycle] = (self.stim[cycle] & (1 << 33)) | word

    def strobe(self, cycle):
        self.extend(cycle + 1)
        self.stim[cycle] |= 1 << 33

    def noise(self, first, last, rms=0.08, gaps=0.0):
        tones = [(self.rnd.uniform(-0.1, 0.1), self.rnd.uniform(0, 2 * math.pi)) for _ in range(6)]
        scale = rms / math.sqrt(len(tones))
        for cycle in range(first, last):
            z = sum(polar(scale, 2 * math.pi * f * cycle + phase) for f, phase in tones)
            z += polar(self.rnd.uniform(0, rms / 4), self.rnd.uniform(0, 2 * math.pi))
            if gaps and self.rnd.random() < gaps:
                self.put(cycle, self.rnd.getrandbits(32))
            else:
                self.put(cycle, sample_word(z))

    def spike(self, cycle, amplitude, phase=None):
        if phase is None:
            phase = self.rnd.uniform(0, 2 * math.pi)
        self.put(cycle, sample_word(polar(amplitude, phase)))

    def bump(self, cycle, amplitude, width=3.0):
        phase = self.rnd.uniform(0, 2 * math.pi)
        for t in range(-6, 7):
            word = self.stim[cycle + t] if cycle + t < len(self.stim) else 0
            valid = word >> 32 & 1
            i = (word & 0xFFFF) - ((word & 0x8000) << 1)
            q = (word >> 16 & 0xFFFF) - ((word & 0x80000000) >> 15)
            z = complex(i, q) / 32768 if valid else 0
            z += polar(amplitude * math.exp(-(t / width) ** 2), phase)
            self.put(cycle + t, sample_word(z))

    # host operations
    def at(self, cycle):
        self.cursor = cycle

    def write(self, address, data, compared=True):
        self.ops.append(HostOp(OP_WRITE, self.cursor, address, data, compared=compared))

    def read(self, address):
        self.ops.append(HostOp(OP_READ, self.cursor, address))

    def core_reset(self, length=RESET_NS):
        self.ops.append(HostOp(OP_CORE_RESET, self.cursor, length=length))

    def cfg_reset(self, length=RESET_NS):
        self.ops.append(HostOp(OP_CFG_RESET, self.cursor, length=length))

    def finish(self):
        """Latest cycle by which every operation so far has completed."""
        return math.ceil(landings(self.ops, "late")[2])

    # loading
    def load_kernels(self, stage, kernels=(KERNEL_GSM, KERNEL_LTE), per_cpg=True):
        for kernel in kernels:
            for tap, value in enumerate(BASE_KERNELS[kernel]):
                self.write(kernel_address(stage, BROADCAST_CPG, kernel, tap), pack_tap(*value))

        # a four-state simulator multiplies the unused kernel's unwritten taps by a zero split
        # and gets X, so the unused kernel is cleared
        for kernel in (KERNEL_GSM, KERNEL_LTE):
            if kernel not in kernels:
                for tap in range(len(BASE_KERNELS[kernel])):
                    self.write(kernel_address(stage, BROADCAST_CPG, kernel, tap), 0)
        if per_cpg:
            for cpg in range(CPGS_PER_STAGE):
                for kernel in kernels:
                    for tap, value in sorted(cpg_taps(stage, cpg, kernel).items()):
                        self.write(kernel_address(stage, cpg, kernel, tap), pack_tap(*value))

    def load_scale(self, stage, threshold=THRESHOLD, shift=SHIFT):
        base = ADDR_S1_SCALE if stage == 0 else ADDR_S2_SCALE
        for index in range(SCALE_ENTRIES):
            self.write(base + index, scale_entry(threshold, shift, index))

    def settings(self, stage, threshold=THRESHOLD, shift=SHIFT, guard=0):
        addresses = ((ADDR_S1_THRESHOLD, ADDR_S1_SHIFT, ADDR_S1_GUARD),
                     (ADDR_S2_THRESHOLD, ADDR_S2_SHIFT, ADDR_S2_GUARD))[stage]
        for address, value in zip(addresses, (threshold, shift, guard)):
            self.write(address, value)

    # checking and output
    def simulate(self):
        runs = {}
        for profile in PROFILES:
            accesses, resets, free = landings(self.ops, profile)
            if accesses and accesses[-1][0] >= len(self.stim) - 2 or free >= len(self.stim):
                raise ValueError("%s: host operations run past the stimulus (%s)" % (self.name, profile))
            simulation = Simulation(self.stim, [a[:4] for a in accesses], resets,
                                    record=profile == "nominal").run()
            by_op = {a[4]: result for a, result in zip(accesses, simulation.results)}
            runs[profile] = (simulation, by_op)

        nominal, results = runs["nominal"]
        cycles = len(self.stim)
        differs = bytearray(cycles)
        for profile, (simulation, by_op) in runs.items():
            for number, result in by_op.items():
                if result != results[number] and self.ops[number].compared:
                    op = self.ops[number]
                    raise ValueError("%s: access %d to 0x%04x depends on its landing cycle (%s)"
                                     % (self.name, number, op.address, profile))
            for cycle in range(cycles):
                if simulation.outputs[cycle] != nominal.outputs[cycle]:
                    differs[cycle] = 1

        dont_care = bytearray(cycles)
        for cycle in range(cycles):
            if differs[cycle]:
                for near in range(max(cycle - 2, 0), min(cycle + 3, cycles)):
                    dont_care[near] = 1
        if any(dont_care) and not self.dont_care:
            first = dont_care.index(1)
            raise ValueError("%s: output depends on host timing from cycle %d" % (self.name, first))

        self.simulation = nominal
        self.results = results
        self.dont_care_mask = dont_care
        return nominal

    def write_files(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        outputs = self.simulation.outputs
        with open(os.path.join(folder, "stim.hex"), "w") as handle:
            handle.writelines("%09x\n" % word for word in self.stim)
        with open(os.path.join(folder, "expect.hex"), "w") as handle:
            for cycle, word in enumerate(outputs):
                if self.dont_care_mask[cycle]:
                    word = 1 << 33
                handle.write("%09x\n" % word)
        with open(os.path.join(folder, "host.hex"), "w") as handle:
            for number, op in enumerate(self.ops):
                error = 0
                rdata = 0
                data = op.data
                if op.kind in (OP_WRITE, OP_READ):
                    error, rdata = self.results[number]
                    if op.kind == OP_WRITE:
                        rdata = 0
                else:
                    data = op.length
                if not op.compared:
                    error, rdata = 0, 0
                flags = int(error) | int(not op.compared) << 1
                word = (op.start << 104 | op.kind << 100 | flags << 96 | op.address << 80
                        | (data & 0xFFFFFFFF) << 48 | (rdata & 0xFFFFFFFF) << 16)
                handle.write("%032x\n" % word)
        with open(os.path.join(folder, "meta.hex"), "w") as handle:
            handle.write("%08x\n%08x\n" % (len(self.stim), len(self.ops)))


def stage_one_sample(cycle):
    return cycle + STAGE1_DELAY


def stage_two_sample(cycle):
    return cycle + STAGE2_DELAY


def allocated(simulation, stage):
    return {sample: cpg for _, sample, cpg in simulation.decision_list(stage)}


def expect(condition, case, message):
    if not condition:
        raise ValueError("%s: %s" % (case.name, message))


def case_bypass():
    case = Case("bypass", seed=1)
    for address in (ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_S1_THRESHOLD, ADDR_S1_SHIFT,
                    ADDR_S1_GUARD, ADDR_S2_THRESHOLD, ADDR_S2_SHIFT, ADDR_S2_GUARD,
                    ADDR_BUDGET_G, ADDR_BUDGET_L, ADDR_ENERGY_G, ADDR_ENERGY_L, ADDR_SPLIT,
                    ADDR_S1_SCALE, ADDR_S1_SCALE + 63, ADDR_S2_SCALE, ADDR_S2_SCALE + 63):
        case.read(address)

    # traffic with gaps, full scale and junk in invalid cycles
    case.noise(20, 1500, rms=0.3, gaps=0.2)
    for cycle, (i, q) in zip(range(300, 308), [(32767, 32767), (-32768, -32768), (32767, -32768),
                                               (-32768, 32767), (0, -32768), (-32768, 0),
                                               (32767, 0), (-1, -1)]):
        case.put(cycle, raw_word(i, q))
    for cycle in range(400, 412):
        case.put(cycle, raw_word(0x1234, 0x5678, valid=False) | 0xFFFF)

    # a committed threshold leaves the block in bypass
    ready = case.finish()
    case.at(ready + 20)
    case.write(ADDR_S1_THRESHOLD, 0x00100)
    case.read(ADDR_STATUS)
    strobe = case.finish() + 200
    case.strobe(strobe)
    case.at(strobe + 200)
    case.read(ADDR_STATUS)
    case.read(ADDR_S1_THRESHOLD)
    case.read(ADDR_CTRL)
    case.extend(max(1500, case.finish()) + LATENCY + 20)
    case.simulate()
    return case


def case_single_peak():
    case = Case("single_peak", seed=2)
    case.load_kernels(0, per_cpg=False)
    case.load_scale(0)
    case.settings(0)
    case.write(ADDR_CTRL, 0x2)
    start = case.finish() + 250
    case.strobe(start)

    peak = start + 400
    case.noise(start - 400, peak + 700)
    case.spike(peak, 0.9, phase=0.6)
    closing = peak + 500
    case.strobe(closing)
    case.at(closing + 200)
    case.read(ADDR_ENERGY_G)
    case.read(ADDR_ENERGY_L)
    case.read(ADDR_STATUS)
    case.extend(max(peak + LATENCY + 300, case.finish() + 20))
    simulation = case.simulate()

    made = allocated(simulation, 0)
    expect(list(made) == [stage_one_sample(peak)], case, "expected one allocation, got %s" % made)
    expect(not allocated(simulation, 1), case, "stage two allocated")
    errors = cancellation_errors(simulation, THRESHOLD)
    expect(not errors, case, "peak not cancelled: %s" % errors)
    return case


def case_peak_dense():
    case = Case("peak_dense", seed=3)
    for stage in (0, 1):
        case.load_kernels(stage)

        # a nonzero last tap leaves a pulse standing if a CPG stops its clock before the pulse
        # register has cleared
        for kernel, value in ((KERNEL_GSM, (200, -150)), (KERNEL_LTE, (-120, 90))):
            case.write(kernel_address(stage, BROADCAST_CPG, kernel, TAPS - 1), pack_tap(*value))

        case.load_scale(stage)
        case.settings(stage, guard=3)
    case.write(ADDR_CTRL, 0x2)
    start = case.finish() + 250
    case.strobe(start)

    first = start + 100
    last = start + 1300
    case.noise(start - 300, last + 400)
    cycle = first
    while cycle < last:
        case.bump(cycle, case.rnd.uniform(0.6, 0.95))
        cycle += case.rnd.randint(18, 40)
    case.extend(last + 400 + LATENCY + 20)
    simulation = case.simulate()

    for stage in (0, 1):
        made = sorted(allocated(simulation, stage))
        used = list(allocated(simulation, stage).values())
        for cpg in range(CPGS_PER_STAGE):
            expect(used.count(cpg) >= 2, case, "stage %d CPG %d used %d times" % (stage + 1, cpg, used.count(cpg)))
        full = [sample for number, sample in enumerate(made[CPGS_PER_STAGE - 1:])
                if sample - made[number] < TAPS]
        expect(full, case, "stage %d never had every CPG busy" % (stage + 1))
    return case


def case_guard():
    case = Case("guard", seed=4)
    for stage in (0, 1):
        case.load_kernels(stage, kernels=(KERNEL_GSM,), per_cpg=stage == 0)
        case.load_scale(stage)
    case.settings(0, guard=8)
    case.write(ADDR_BUDGET_L, 0)
    case.write(ADDR_CTRL, 0x2)
    start = case.finish() + 250
    case.strobe(start)
    case.noise(start - 300, start + 5200, rms=0.06)
    wanted = {}

    # guard 8: a rising cluster inside G
    cluster = start + 100
    for offset, amplitude, taken in ((0, 0.6, True), (4, 0.7, False), (7, 0.8, False), (9, 0.85, True)):
        case.spike(cluster + offset, amplitude)
        wanted[stage_one_sample(cluster + offset)] = taken

    # guard 0: adjacent peaks until every CPG is busy
    case.at(start + 450)
    case.write(ADDR_S1_GUARD, 0)
    second = start + 800
    case.strobe(second)
    cluster = second + 100
    for offset, amplitude in enumerate((0.6, 0.65, 0.7, 0.75, 0.8)):
        case.spike(cluster + 2 * offset, amplitude)
        wanted[stage_one_sample(cluster + 2 * offset)] = offset < CPGS_PER_STAGE
    case.spike(cluster + 2 + 256, 0.7)
    wanted[stage_one_sample(cluster + 2 + 256)] = True

    # guard 255
    case.at(second + 450)
    case.write(ADDR_S1_GUARD, 255)
    third = second + 900
    case.strobe(third)
    peak = third + 100
    for offset, taken in ((0, True), (254, False), (509, True), (764, True), (1018, False), (1019, True)):
        case.spike(peak + offset, 0.8)
        wanted[stage_one_sample(peak + offset)] = taken
    cluster = peak + 1300
    for offset, amplitude, taken in ((0, 0.6, True), (3, 0.7, False), (6, 0.8, False), (300, 0.7, True)):
        case.spike(cluster + offset, amplitude)
        wanted[stage_one_sample(cluster + offset)] = taken

    # stage two alone, with stage one's threshold out of reach: pairs of peaks at distances
    # around G, each pair far enough from the one before that its first peak is taken
    wanted_two = {}
    spikes = []
    case.at(third + 1500)
    case.write(ADDR_S1_THRESHOLD, 0xFFFFF)
    strobe = third + 2000
    for guard, distances in ((6, range(2, 8)), (37, (36, 37)), (255, (254, 255))):
        case.settings(1, guard=guard)
        case.strobe(strobe)
        anchor = strobe + 100
        for distance in distances:
            spikes += [(anchor, 0.7), (anchor + distance, 0.75)]
            wanted_two[stage_two_sample(anchor)] = True
            wanted_two[stage_two_sample(anchor + distance)] = distance >= guard
            anchor += max(130, distance + guard + 20)
        case.at(anchor)
        strobe = anchor + 400
    case.noise(start + 5200, anchor + 400, rms=0.06)
    for cycle, amplitude in spikes:
        case.spike(cycle, amplitude)

    case.extend(anchor + 400 + LATENCY + 300)
    simulation = case.simulate()
    for stage, wanted_stage in ((0, wanted), (1, wanted_two)):
        made = allocated(simulation, stage)
        for sample, taken in sorted(wanted_stage.items()):
            expect((sample in made) == taken, case, "stage %d sample %d allocated %s"
                   % (stage + 1, sample, sample in made))
    return case


def case_modes():
    case = Case("modes", seed=5)
    high = 0x30000
    for stage in (0, 1):
        case.load_kernels(stage, kernels=(KERNEL_GSM,))
    case.load_scale(0, threshold=high, shift=12)
    case.load_scale(1)
    case.settings(0, threshold=high, shift=12)
    case.settings(1)
    case.write(ADDR_BUDGET_L, 0)
    case.write(ADDR_CTRL, 0x2)
    start = case.finish() + 250
    case.strobe(start)
    small = 0.7
    large = 0.95
    spikes = []

    # stage two disabled just after its centre tap reaches the subtractor
    peak_a = start + 300
    spikes.append((peak_a, small))
    disable = stage_two_sample(peak_a) + FIRST_TAP + CENTRE_TAP + 2 - SETTLE
    case.at(start + 30)
    case.write(ADDR_CTRL, 0x0)
    case.strobe(disable)

    # held: stage two passes, stage one cancels
    spikes += [(disable + 200, small), (disable + 260, large)]

    # re-enabled with a peak just inside and one just outside the refill
    enable = disable + 700
    case.at(disable + 30)
    case.write(ADDR_CTRL, 0x2)
    case.strobe(enable)
    active = enable + SETTLE
    peak_c = active - 2 - STAGE2_DELAY
    peak_d = active + 1 - STAGE2_DELAY
    spikes += [(peak_c, small), (peak_d, small + 0.05), (active + 60, small)]

    # bypass entered with pulses of both stages in flight
    peak_f = enable + 500
    bypass = stage_one_sample(peak_f) + FIRST_TAP + 100 - SETTLE
    peak_g = bypass + SETTLE - FIRST_TAP - 50 - STAGE2_DELAY
    spikes += [(peak_f, large), (peak_g, small), (bypass + 200, large)]
    case.at(enable + 30)
    case.write(ADDR_CTRL, 0x3)
    case.strobe(bypass)

    # bypass left just before a peak
    leave = bypass + 600
    case.at(bypass + 30)
    case.write(ADDR_CTRL, 0x2)
    case.strobe(leave)
    active_again = leave + SETTLE
    peak_h = active_again - 1 - STAGE1_DELAY
    peak_i = active_again + 2 - STAGE1_DELAY
    spikes += [(peak_h, large), (peak_i, large), (active_again + 90, large)]

    # A broadcast kernel write is followed by the strobe that ends bypass at each distance from
    # 1 to 14 cycles, one past the earliest and the latest landing, so that one write lands in
    # the strobe cycle itself. Every CPG then takes a peak. The attempts are 2000 cycles apart,
    # a whole number of clk_cfg periods, so the write lands at the same distance in each. It
    # rewrites the tap's present value, so the output does not depend on whether it is refused,
    # and its answer is not compared.
    tap = 200
    expect(all(tap not in cpg_taps(0, cpg, KERNEL_GSM) for cpg in range(CPGS_PER_STAGE)), case,
           "tap %d differs between CPGs" % tap)
    case.at(active_again + 100)
    case.write(ADDR_CTRL, 0x3)
    case.strobe(active_again + 700)
    attempt = active_again + 1000
    swept = []
    for distance in range(1, 15):
        case.at(attempt)
        case.write(ADDR_CTRL, 0x2)
        case.at(attempt + 100)
        case.write(kernel_address(0, BROADCAST_CPG, KERNEL_GSM, tap),
                   pack_tap(*BASE_KERNELS[KERNEL_GSM][tap]), compared=False)
        strobe = attempt + 100 + distance
        case.strobe(strobe)
        peaks = [strobe + 20 + 4 * number for number in range(CPGS_PER_STAGE)]
        spikes += [(cycle, large) for cycle in peaks]
        swept.append(peaks)
        case.at(attempt + 800)
        case.write(ADDR_CTRL, 0x3)
        case.strobe(attempt + 1200)
        attempt += 2000

    case.noise(start - 300, attempt, rms=0.06)
    for cycle, amplitude in spikes:
        case.spike(cycle, amplitude)
    case.extend(attempt + LATENCY + 20)
    simulation = case.simulate()

    first = allocated(simulation, 0)
    second = allocated(simulation, 1)
    expect(stage_two_sample(peak_a) in second, case, "peak A not taken by stage two")
    expect(stage_two_sample(disable + 200) not in second, case, "stage two allocated while disabled")
    expect(stage_one_sample(disable + 260) in first, case, "stage one missed a peak while stage two was off")
    expect(stage_two_sample(peak_c) not in second, case, "stage two allocated during its refill")
    expect(stage_two_sample(peak_d) in second, case, "stage two missed the first peak after its refill")
    expect(stage_one_sample(peak_f) in first and stage_two_sample(peak_g) in second, case,
           "pulses before bypass missing")
    expect(stage_one_sample(peak_h) not in first, case, "stage one allocated during its refill")
    expect(stage_one_sample(peak_i) in first, case, "stage one missed the first peak after bypass")
    for peaks in swept:
        used = sorted(first.get(stage_one_sample(cycle), -1) for cycle in peaks)
        expect(used == list(range(CPGS_PER_STAGE)), case, "peaks after bypass took CPGs %s" % used)
    return case


def case_cfg_port():
    case = Case("cfg_port", seed=6)
    case.read(ADDR_ID)

    # every setting, with bits outside the fields set
    values = {ADDR_CTRL: 0xFFFFFFFE, ADDR_S1_THRESHOLD: 0xFFFABCDE, ADDR_S1_SHIFT: 0xFFFFFFF9,
              ADDR_S1_GUARD: 0x123456A5, ADDR_S2_THRESHOLD: 0x000DCBA9, ADDR_S2_SHIFT: 0x6,
              ADDR_S2_GUARD: 0xFFFFFF5A, ADDR_BUDGET_G: 0x00030000, ADDR_BUDGET_L: 0x00010000}
    for address, value in values.items():
        case.write(address, value)
        case.read(address)
    case.read(ADDR_STATUS)

    # read-only and unmapped
    for address in (ADDR_ID, ADDR_STATUS, ADDR_ENERGY_G, ADDR_ENERGY_L, ADDR_SPLIT):
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    for address in (0x0003, 0x0007, 0x000B, 0x000F, 0x0015, 0x00FF, 0x0180, 0x7FFF,
                    0xA000, 0xC000, 0xFFFF):
        case.write(address, 0x5A5A5A5A)
        case.read(address)

    # scale tables
    # every entry gets its own nonzero value and is read back only after all are written, so that
    # an entry which also takes the data of other addresses shows in its read. The second pass
    # writes the complement, so every bit of every entry is read once at 0 and once at 1.
    scale_addresses = range(ADDR_S1_SCALE, ADDR_S2_SCALE + SCALE_ENTRIES)
    for pattern in (0, 0xFFF):
        for address in scale_addresses:
            case.write(address, 0xFFFFF000 | (address * 37 & 0xFFF) ^ pattern)
        for address in scale_addresses:
            case.read(address)

    # kernels of every CPG, then a broadcast seen by each
    for stage in (0, 1):
        for cpg in range(CPGS_PER_STAGE):
            for kernel in (KERNEL_GSM, KERNEL_LTE):
                tap = 17 * cpg + 3 * kernel + 100 * stage
                value = (0x800 + 0x111 * cpg + 0x40 * kernel + stage) & 0xFFF
                case.write(kernel_address(stage, cpg, kernel, tap), 0xFF000000 | value << 12 | (~value & 0xFFF))
                case.read(kernel_address(stage, cpg, kernel, tap))
        case.write(kernel_address(stage, BROADCAST_CPG, KERNEL_LTE, 255), 0x00ABC123)
        case.write(kernel_address(stage, BROADCAST_CPG, KERNEL_GSM, 255), 0x00321CBA)
        for cpg in range(CPGS_PER_STAGE):
            case.read(kernel_address(stage, cpg, KERNEL_LTE, 255))
            case.read(kernel_address(stage, cpg, KERNEL_GSM, 255))
        case.read(kernel_address(stage, BROADCAST_CPG, KERNEL_GSM, 255))
        for cpg in range(CPGS_PER_STAGE, BROADCAST_CPG):
            case.write(kernel_address(stage, cpg, KERNEL_GSM, 255), 0x00000001)
            case.read(kernel_address(stage, cpg, KERNEL_GSM, 255))
    case.read(ADDR_STATUS)

    # the written settings take effect and the block leaves bypass
    case.noise(20, 200, rms=0.1)
    leave = case.finish() + 200
    case.strobe(leave)
    case.noise(leave - 300, leave + 1200, rms=0.1)
    case.at(leave + 60)
    case.read(ADDR_STATUS)
    case.read(ADDR_SPLIT)
    case.write(ADDR_S1_SCALE, 0x123)
    case.read(ADDR_S1_SCALE)
    case.write(kernel_address(0, 0, KERNEL_GSM, 255), 0x00000777)
    case.read(kernel_address(0, 0, KERNEL_GSM, 255))
    case.read(kernel_address(1, 3, KERNEL_LTE, 255))
    case.write(ADDR_CTRL, 0x3)

    # back in bypass the refused writes have left no trace
    back = case.finish() + 200
    case.strobe(back)
    case.at(back + 60)
    case.read(ADDR_STATUS)
    case.read(ADDR_S1_SCALE)
    case.read(kernel_address(0, 0, KERNEL_GSM, 255))
    case.read(ADDR_ENERGY_G)
    case.read(ADDR_ENERGY_L)
    case.extend(max(leave + 1200, case.finish()) + LATENCY + 20)
    case.simulate()
    return case


def case_resets():
    case = Case("resets", seed=7, dont_care=True)
    case.load_kernels(0, kernels=(KERNEL_GSM,))
    for stage in (0, 1):
        for cpg in range(CPGS_PER_STAGE):
            case.write(kernel_address(stage, cpg, KERNEL_LTE, 5 + cpg), 0x00100 * (cpg + 1) + stage)

    def configure():
        case.load_scale(0)
        case.settings(0, guard=4)
        case.write(ADDR_BUDGET_L, 0)
        case.write(ADDR_CTRL, 0x2)

    def check_kept():
        for stage in (0, 1):
            for cpg in range(CPGS_PER_STAGE):
                case.read(kernel_address(stage, cpg, KERNEL_LTE, 5 + cpg))
        case.read(kernel_address(0, 2, KERNEL_GSM, CENTRE_TAP))

    def traffic(first, last):
        case.noise(first, last, rms=0.08)
        cycle = first + 40
        while cycle < last - 40:
            case.spike(cycle, case.rnd.uniform(0.6, 0.9))
            cycle += case.rnd.randint(30, 90)

    configure()
    start = case.finish() + 250
    case.strobe(start)

    # core reset alone, mid-traffic, then an access at once
    hit = start + 700
    traffic(start - 300, hit + 300)
    case.at(hit)
    case.core_reset()
    case.read(ADDR_CTRL)
    case.read(ADDR_STATUS)
    case.read(ADDR_BUDGET_L)
    case.read(ADDR_S1_SCALE + 3)
    check_kept()
    configure()
    restart = case.finish() + 250
    case.strobe(restart)

    # cfg reset alone, the stream carries on
    hit = restart + 700
    traffic(hit - 1000, hit + 900)
    case.at(hit)
    case.cfg_reset()
    case.read(ADDR_ID)
    case.read(ADDR_CTRL)

    # both together
    hit = hit + 600
    case.at(hit)
    case.core_reset()
    case.cfg_reset()
    case.read(ADDR_CTRL)
    case.read(ADDR_S1_THRESHOLD)
    check_kept()
    case.extend(max(hit + 900, case.finish()) + LATENCY + 40)
    simulation = case.simulate()
    expect(allocated(simulation, 0), case, "no allocation before the resets")
    return case


def case_budget():
    case = Case("budget", seed=8)
    case.load_kernels(0, per_cpg=False)
    case.load_scale(0)
    case.settings(0)
    case.write(ADDR_CTRL, 0x2)
    start = case.finish() + 250
    case.strobe(start)
    window = 1100
    spikes = []
    strobes = [start]
    status_wanted = {}
    late_writes = []

    def next_window(budgets, train, status=None, during=(), late=(),
                    reads=(ADDR_ENERGY_G, ADDR_ENERGY_L, ADDR_STATUS, ADDR_SPLIT)):
        previous = strobes[-1]
        strobe = previous + window
        case.at(previous + 750)
        for address, value in budgets:
            case.write(address, value)
        case.at(strobe - LATE_START)
        for address, value in late:
            late_writes.append((len(case.ops), strobe))
            case.write(address, value)
        case.strobe(strobe)
        strobes.append(strobe)
        for offset, amplitude in train:
            spikes.append((strobe + offset, amplitude))
        case.at(strobe + 150)
        for address, value in during:
            case.write(address, value)
        case.at(strobe + 600)
        for address in reads:
            if address == ADDR_STATUS and status is not None:
                status_wanted[len(case.ops)] = status
            case.read(address)
        return strobe

    def train(count, amplitude=0.9, first=20, spacing=70):
        return [(first + number * spacing, amplitude) for number in range(count)]

    # one large peak uses up the larger share of the error alone, a small one follows
    lone = [(20, 0.96), (300, 0.55)]
    next_window([(ADDR_BUDGET_G, 1000), (ADDR_BUDGET_L, 800)], lone, STATUS_G_EXHAUSTED)
    next_window([(ADDR_BUDGET_G, 800), (ADDR_BUDGET_L, 1000)], lone, STATUS_L_EXHAUSTED)

    # both run out, then zero budgets
    both = STATUS_G_EXHAUSTED | STATUS_L_EXHAUSTED
    next_window([(ADDR_BUDGET_G, 2500), (ADDR_BUDGET_L, 2500)], train(6), both)
    next_window([(ADDR_BUDGET_G, 0), (ADDR_BUDGET_L, 40000)], train(4), STATUS_G_EXHAUSTED)
    next_window([(ADDR_BUDGET_G, 40000), (ADDR_BUDGET_L, 0)], train(4), STATUS_L_EXHAUSTED)
    held_first = len(case.ops)
    next_window([(ADDR_BUDGET_G, 0), (ADDR_BUDGET_L, 0)], train(4), both)

    # zero budgets have no ratio, so the split of the window before must outlast the next strobe
    next_window([], train(2), both)
    held_last = len(case.ops)
    next_window([(ADDR_BUDGET_G, 100000), (ADDR_BUDGET_L, 100000)], train(2), 0)

    # strobes in the decision cycle of a peak, in the cycle of its charge and one after
    for offset in (DECISION, FIRST_TAP, FIRST_TAP + 1):
        spikes.append((strobes[-1] + window - offset - STAGE1_DELAY, 0.9))
        next_window([], train(2, first=150), 0)

    # a budget written while peaks are allocated takes effect at the next strobe
    next_window([(ADDR_BUDGET_G, 200000)], train(6), STATUS_BUDGET_PENDING | STATUS_PENDING,
                during=[(ADDR_BUDGET_L, 70000)])
    next_window([], train(2), 0,
                reads=(ADDR_BUDGET_L, ADDR_SPLIT, ADDR_STATUS, ADDR_ENERGY_G, ADDR_ENERGY_L))

    # a write that lands fewer than 17 cycles before a strobe keeps the budgets pending, and the
    # strobe must restore the committed ratio rather than that of the earlier write, which a peak
    # just after the strobe shows before the divider gives its first result
    next_window([(ADDR_BUDGET_G, 50000)], [(2, 0.9), (300, 0.9)], STATUS_BUDGET_PENDING,
                late=[(ADDR_BUDGET_L, 150000)])
    next_window([], train(2), 0)

    # bypass from the cycle p + 11 of a peak drops its charge, from p + 12 keeps it
    charged = {}
    for last_active in (FIRST_TAP - 2, FIRST_TAP - 1):
        strobe = strobes[-1] + window
        peak = strobe + SETTLE - last_active - 1 - STAGE1_DELAY
        spikes.append((peak, 0.9))
        charged[last_active] = stage_one_sample(peak)
        next_window([(ADDR_CTRL, 0x3)], [], None, reads=())
        next_window([(ADDR_CTRL, 0x2)], [], 0, reads=(ADDR_ENERGY_G, ADDR_ENERGY_L))

    case.noise(start - 300, strobes[-1] + 800, rms=0.06)
    for cycle, amplitude in spikes:
        case.spike(cycle, amplitude)
    case.extend(strobes[-1] + 800 + LATENCY + 20)
    simulation = case.simulate()

    for profile in PROFILES:
        accesses = {access[4]: access[0] for access in landings(case.ops, profile)[0]}
        for number, strobe in late_writes:
            distance = strobe - accesses[number]
            expect(0 < distance < 17, case, "late budget write lands %d cycles before its strobe (%s)"
                   % (distance, profile))

    mask = STATUS_G_EXHAUSTED | STATUS_L_EXHAUSTED | STATUS_BUDGET_PENDING | STATUS_PENDING
    for number, wanted in status_wanted.items():
        got = case.results[number][1] & mask
        expect(got == wanted, case, "status read %d gave %#x, wanted %#x" % (number, got, wanted))
    energies = [case.results[number][1] for number, op in enumerate(case.ops)
                if op.kind == OP_READ and op.address == ADDR_ENERGY_G]
    expect(energies[-2] == 0 and energies[-1] > 0, case,
           "charge at the end of activity: %s" % energies[-2:])
    held = [case.results[number][1] for number in range(held_first, held_last)
            if case.ops[number].kind == OP_READ and case.ops[number].address == ADDR_SPLIT]
    expect(held == [UNIT_SPLIT] * 2, case, "split after zero budgets: %s" % held)
    made = allocated(simulation, 0)
    expect(all(sample in made for sample in charged.values()), case, "bypass peaks not allocated")
    missed = [cycle for cycle, _ in spikes if stage_one_sample(cycle) not in made]
    expect(missed, case, "every peak was allocated although budgets ran out")
    return case


def case_saturation():
    case = Case("saturation", seed=9)
    case.load_kernels(0, kernels=(KERNEL_GSM,), per_cpg=False)
    case.load_scale(0)
    case.settings(0)
    case.write(ADDR_BUDGET_L, 0)
    case.write(ADDR_CTRL, 0x2)
    start = case.finish() + 250
    case.strobe(start)
    case.noise(start - 300, start + 1400, rms=0.06, gaps=0.05)

    # plateaus and corners at full scale
    corners = [(32767, 32767), (-32768, -32768), (32767, -32768), (-32768, 32767)]
    cycle = start + 60
    for i, q in corners:
        for offset in range(3):
            case.put(cycle + offset, raw_word(i, q))
        cycle += 40

    # full-scale peaks whose neighbours are driven past full scale
    for number, ((i, q), (ni, nq)) in enumerate((
            ((32767, 32767), (-32768, -30000)),
            ((-32768, -32768), (32767, 30000)),
            ((32767, -32768), (-30000, 32767)),
            ((-32768, 32767), (30000, -32768)))):
        peak = start + 300 + 90 * number
        case.put(peak, raw_word(i, q))
        case.put(peak + 1, raw_word(ni, nq))
        case.put(peak - 1, raw_word(ni, nq))
        case.put(peak + 2, raw_word(0, 0, valid=False) | 0xDEADBEEF)

    # overlapping pulses on a loud signal with gaps
    for offset in range(0, 160, 7):
        case.put(start + 700 + offset, raw_word(case.rnd.choice((-1, 1)) * 30000,
                                                case.rnd.choice((-1, 1)) * 30000))
    for offset in range(5):
        case.put(start + 700 + 20 * offset + 3, raw_word(32767, 32767))
    for cycle in range(start + 900, start + 940, 3):
        case.put(cycle, 0xFFFFFFFF)
    case.extend(start + 1400 + LATENCY + 20)
    simulation = case.simulate()

    outputs = {word & 0xFFFFFFFF for word in simulation.outputs if word >> 32 & 1}
    clipped = sum(stage.clipped for stage in simulation.block.stages)
    expect(clipped > 0, case, "no output saturated")
    expect(any(word & 0xFFFF in (0x7FFF, 0x8000) for word in outputs), case, "no full-scale output")
    return case


def case_workload():
    case = Case("workload", seed=10)
    for stage in (0, 1):
        case.load_kernels(stage)
        case.load_scale(stage)
        case.settings(stage, guard=4)
    case.write(ADDR_CTRL, 0x2)
    start = case.finish() + 250
    case.strobe(start)
    first = start - 300
    last = start + 4000
    case.noise(first, last, rms=0.2)
    cycle = start + 50
    while cycle < last - 20:
        case.bump(cycle, case.rnd.uniform(0.5, 0.8))
        cycle += case.rnd.randint(25, 80)
    closing = start + 3000
    case.strobe(closing)
    case.at(closing + 250)
    case.read(ADDR_ENERGY_G)
    case.read(ADDR_ENERGY_L)
    case.extend(last + LATENCY + 20)
    simulation = case.simulate()
    for stage in (0, 1):
        expect(len(allocated(simulation, stage)) > 20, case, "stage %d hardly allocated" % (stage + 1))
    return case


def allocator_vectors(peak_dense):
    rnd = random.Random(11)
    lines = []

    def idle(count):
        for _ in range(count):
            lines.append((False, False, False, 0, 0, 0))

    def peaks(samples, guard, amplitudes=None, exhausted=False, span=None):
        """Candidates at the given offsets, each above the sample after it."""
        span = span or (max(samples) + 4)
        for offset in range(span):
            if offset in samples:
                mag = amplitudes[samples.index(offset)] if amplitudes else 300000
                lines.append((True, exhausted, True, mag, mag - 1000, guard))
            else:
                lines.append((True, exhausted, False, rnd.getrandbits(20), rnd.getrandbits(20), guard))

    # random inputs
    idle(4)
    for _ in range(3000):
        active = rnd.random() > 0.02
        lines.append((active, rnd.random() < 0.05, rnd.random() < 0.3, rnd.getrandbits(20),
                      rnd.getrandbits(20), rnd.choice((0, 1, 2, 5, 8, 17, 64, 255, rnd.getrandbits(8)))))

    # rising clusters inside G
    idle(2)
    peaks([5], 8, span=8)
    for guard in (8, 16, 40):
        idle(1)
        peaks([5, 9, 12, 14, 5 + guard, 6 + guard + 2], guard,
              amplitudes=[200000, 250000, 300000, 350000, 400000, 450000], span=300)
    idle(1)
    peaks([5, 6, 7, 8, 9], 8, amplitudes=[100000, 300000, 200000, 400000, 500000], span=270)

    # G = 0 and G = 255, every CPG busy
    idle(1)
    peaks(list(range(5, 40, 2)), 0, span=600)
    idle(1)
    peaks([5, 258, 259, 260, 515, 770, 1024, 1025], 255, span=1300)
    idle(1)
    peaks(list(range(5, 1200, 3)), 0, span=1250)

    # busy counters across 256 samples
    idle(1)
    peaks([5, 6 + 1, 9, 11, 261, 262, 263, 265, 267], 0, span=600)

    # exhaustion toggling
    idle(1)
    for offset in range(800):
        lines.append((True, (offset // 3) % 2 == 1, offset % 2 == 0, 300000, 200000, 0))

    # stage_active dropping and returning
    for gap in (1, 2, 3, 4, 5, 7):
        for offset in range(30):
            lines.append((True, False, offset % 4 == 1, 300000, 100000, 0))
        idle(gap)
        for offset in range(12):
            lines.append((True, False, True, 300000 + offset, 100000, 0))
    for offset in range(300):
        lines.append((offset % 9 != 4, False, True, 300000, 100000, 0))

    # the peak-dense case, stage one
    idle(2)
    trace_start = len(lines)
    simulation = peak_dense.simulation
    inputs = simulation.allocator_inputs[0]
    active_cycles = [cycle for cycle, item in enumerate(inputs) if item[0]]
    first = active_cycles[0] - 2
    last = min(active_cycles[-1] + 8, len(inputs))
    for cycle in range(first, last):
        active, exhausted, valid, mag, following, guard = inputs[cycle]
        lines.append((active, exhausted, valid, mag, following, guard))

    allocator = Allocator(CPGS_PER_STAGE)
    words = []
    decisions = []
    for active, exhausted, valid, mag, following, guard in lines:
        word = (int(active) | int(exhausted) << 1 | int(valid) << 2 | (mag & 0xFFFFF) << 3
                | (following & 0xFFFFF) << 23 | (guard & 0xFF) << 43
                | int(allocator.alloc) << 51 | (allocator.onehot & 0x1F) << 52)
        words.append(word)
        decisions.append(allocator.clock(active, exhausted, valid, mag, following, guard))

    replay = decisions[trace_start:trace_start + last - first]
    if replay != list(simulation.decisions[0][first:last]):
        raise ValueError("allocator replay differs from the peak-dense stage one")

    folder = os.path.join(CASES, "allocator")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "alloc.hex"), "w") as handle:
        handle.writelines("%016x\n" % word for word in words)
    with open(os.path.join(folder, "meta.hex"), "w") as handle:
        handle.write("%08x\n" % len(words))
    return len(words)


def budget_vectors():
    rnd = random.Random(12)
    strobes = set()
    writes = {}
    charges = {}
    now = 0

    def charge(cycle, stage, gsm, lte):
        charges.setdefault(cycle, [None, None])[stage] = (gsm, lte)

    def traffic(first, last, rate, largest_g, largest_l):
        for cycle in range(first, last):
            for stage in (0, 1):
                taken = cycle in charges and charges[cycle][stage] is not None
                if not taken and rnd.random() < rate:
                    charge(cycle, stage, rnd.randint(0, largest_g), rnd.randint(0, largest_l))

    def window(length, budgets=(), rate=0.1, largest_g=1000, largest_l=1000):
        """Traffic up to a strobe after length cycles, with (distance, index, value) budget writes."""
        nonlocal now
        strobe = now + length
        traffic(now, strobe, rate, largest_g, largest_l)
        for distance, index, value in budgets:
            if strobe - distance in writes:
                raise ValueError("budget_unit: two budget writes in cycle %d" % (strobe - distance))
            writes[strobe - distance] = (index, value)
        strobes.add(strobe)
        now = strobe
        return strobe

    def budget():
        return rnd.randint(20000, 300000)

    # reset budgets, nothing pending
    window(20)

    # one write at every distance before a strobe, each restarting the ratio of the last
    for distance in range(20, -1, -1):
        window(64, [(distance, distance % 2, budget())])
    window(64)

    # the same distances, each followed by a strobe that commits what waited
    for distance in range(21):
        window(48, [(distance, distance % 2, budget())])
        window(48)

    # both budgets, a second write restarting the ratio, and a burst of writes
    window(80, [(60, 0, 30000), (45, 1, 10000)])
    window(80, [(50, 0, 12000), (12, 1, 36000)])
    window(80)
    window(80, [(70 - 3 * number, number % 2, budget()) for number in range(12)])
    window(80)

    # zero budgets, both and each alone
    window(80, [(40, 0, 30000), (30, 1, 10000)])
    zero = window(80, [(40, 0, 0), (30, 1, 0)])
    window(80)
    held_until = window(80)
    window(80, [(40, 1, 50000)])
    window(80, [(40, 0, 50000), (30, 1, 0)])
    window(80, [(40, 1, 20000)])

    # each budget used up exactly, the GSM budget first
    window(60, [(40, 0, 3000), (30, 1, 3001)])
    for number in range(3):
        charge(now + 5 + 5 * number, number % 2, 1000, 1000)
    charge(now + 30, 1, 0, 1)
    window(60, rate=0)
    window(100, [(40, 0, 40000), (30, 1, 4000)], rate=0.2, largest_g=500, largest_l=3000)
    window(100, rate=0.2, largest_g=500, largest_l=3000)

    # charges around a strobe, in both stages at once
    strobe = now + 40
    for offset in (-2, -1, 0, 1):
        charge(strobe + offset, 0, 100 + offset, 200 + offset)
        charge(strobe + offset, 1, 0xFFFF, 0x8000 + offset)
    window(40, [(30, 0, 1 << 22), (25, 1, 1 << 22)], rate=0)
    window(40, rate=0)

    # divider results every 16 cycles, strobes at every phase and back to back
    for length in (613, 600, 1, 1, 2, 17, 33, 255, 16, 15, 300):
        window(length, rate=0.3, largest_g=4000, largest_l=1500)

    # totals saturate with both budgets at full scale
    window(40, [(30, 0, FULL_BUDGET), (25, 1, FULL_BUDGET)])
    for cycle in range(now, now + 33000):
        charge(cycle, 0, 0xFFFF, 0xFFFF)
        charge(cycle, 1, 0xFFFF, 0xFFFF)
    window(33100, rate=0)
    window(40)

    tracker = BudgetTracker()
    words = []
    splits = []
    flags = set()
    snapshots = set()
    for cycle in range(now + 20):
        remaining_g, remaining_l = tracker.remaining()
        snapshot_g, snapshot_l = tracker.snapshot
        expected = (int(tracker.pending) | tracker.split << 1 | int(tracker.exhausted()) << 14
                    | int(remaining_g == 0) << 15 | int(remaining_l == 0) << 16
                    | snapshot_g << 17 | snapshot_l << 49)
        splits.append(tracker.split)
        flags.add((remaining_g == 0, remaining_l == 0))
        snapshots.update(tracker.snapshot)

        # energies of a stage that is not charging are junk
        energies = []
        for stage in (0, 1):
            given = charges.get(cycle, (None, None))[stage]
            if given is None:
                junk = rnd.getrandbits(32) if rnd.random() < 0.3 else 0
                energies.append((False, junk & 0xFFFF, junk >> 16))
            else:
                energies.append((True,) + given)

        write = writes.get(cycle)
        word = int(cycle in strobes) | int(write is not None) << 1
        word |= tracker.shadow[0] << 2 | tracker.shadow[1] << 34
        for stage, (valid, gsm, lte) in enumerate(energies):
            word |= (int(valid) | gsm << 1 | lte << 17) << (66 + 33 * stage)
        words.append(word | expected << 132)

        tracker.write = write
        tracker.clock(cycle in strobes, energies)

    if len(set(splits[zero + 1:held_until + 2])) != 1 or splits[zero + 1] in (0, UNIT_SPLIT):
        raise ValueError("budget_unit: the split did not hold after zero budgets")
    if len(flags) != 4:
        raise ValueError("budget_unit: exhausted flags seen only as %s" % sorted(flags))
    if FULL_BUDGET not in snapshots:
        raise ValueError("budget_unit: the totals never saturated")

    folder = os.path.join(CASES, "budget_unit")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "budget.hex"), "w") as handle:
        handle.writelines("%054x\n" % word for word in words)
    with open(os.path.join(folder, "meta.hex"), "w") as handle:
        handle.write("%08x\n" % len(words))
    return len(words)


README = """Test vectors
============

The files in the case folders are generated by model/gen_cases.py from the
reference model model/cfr_model.py, and must not be edited by hand. The other
files here are written by hand as bad inputs that the project's own checks
must reject: the planted faults in faults/, the check_*, equiv_*, views_* and
release_* inputs of the floorplan, latency, reset, scan, grid-current,
equivalence, view and release-layout checks, and eco_bad/, a change patch
whose context does not match. To rebuild every case after a change of the
model or the generator, run this from the repository root::

    python3 model/gen_cases.py

A single case can be rebuilt by naming it, for example
``python3 model/gen_cases.py budget``. The generator uses fixed seeds, so the
files are the same on every run.

Each top-level case folder contains ``meta.hex``, ``stim.hex``, ``expect.hex``
and ``host.hex`` in the format that the testbench reads. The allocator folder
contains ``meta.hex`` and ``alloc.hex`` for the allocator unit testbench, and
the budget_unit folder contains ``meta.hex`` and ``budget.hex`` for the budget
tracker unit testbench. The budget_unit vectors come from the model's
``BudgetTracker`` alone, driven with budget writes and charges at exact
cycles. The layout of each word is given below.

=============  ===========  =====================================================
file           bits         content
=============  ===========  =====================================================
meta.hex       line 0       number of stimulus cycles N
meta.hex       line 1       number of host operations H (top-level cases)
stim.hex       33           ``win_strobe``
stim.hex       32           ``s_axis_tvalid``
stim.hex       31:0         ``s_axis_tdata``
expect.hex     33           1 when the cycle is not compared
expect.hex     32           ``m_axis_tvalid``
expect.hex     31:0         ``m_axis_tdata``
host.hex       127:104      start cycle
host.hex       103:100      operation (1 write, 2 read, 3 core reset, 4 cfg reset)
host.hex       97           1 when the answer is not compared
host.hex       96           expected ``cfg_err``
host.hex       95:80        ``cfg_addr``
host.hex       79:48        ``cfg_wdata``, or the reset length in ns
host.hex       47:16        expected ``cfg_rdata`` of a read
alloc.hex      0            ``stage_active``
alloc.hex      1            ``budget_exhausted``
alloc.hex      2            ``cand_valid``
alloc.hex      22:3         ``cand_mag2``
alloc.hex      42:23        ``next_mag2``
alloc.hex      50:43        ``guard``
alloc.hex      51           expected ``alloc``
alloc.hex      56:52        expected ``alloc_onehot``
budget.hex     0            ``strobe``
budget.hex     1            ``budget_write``
budget.hex     33:2         ``budget_g_shadow``
budget.hex     65:34        ``budget_l_shadow``
budget.hex     66           ``stage1_energy_valid``
budget.hex     82:67        ``stage1_energy_g``
budget.hex     98:83        ``stage1_energy_l``
budget.hex     99           ``stage2_energy_valid``
budget.hex     115:100      ``stage2_energy_g``
budget.hex     131:116      ``stage2_energy_l``
budget.hex     132          expected ``budget_pending``
budget.hex     145:133      expected ``split``
budget.hex     146          expected ``both_exhausted``
budget.hex     147          expected ``g_exhausted``
budget.hex     148          expected ``l_exhausted``
budget.hex     180:149      expected ``energy_g``
budget.hex     212:181      expected ``energy_l``
=============  ===========  =====================================================

Line n of ``stim.hex`` is what the input port registers hold in clk_core
cycle n, and line n of ``expect.hex`` is what the output port register holds
in the same cycle. The core is out of reset, with every register at its reset
value, in cycle 0. Every case loads the kernels and scale tables that it uses.

Line n of a unit's file gives the inputs of cycle n and the outputs expected
in that cycle, before the edge that takes those inputs. Line 0 of
``budget.hex`` is the cycle in which the reset is released, because the
tracker's divider phase counts from that edge.

The generator simulates each case three times, with the host operations
landing as early, as typically and as late as the control port allows (a
register access taking 7 to 12 clk_cfg cycles and a kernel access 8 to 13). It
stops when a read result depends on the landing cycle, and marks an output
cycle as not compared only where a core reset makes it depend on the landing
cycle. Writes are placed so that each one takes effect at a known strobe.

The one exception is the modes case, which ends bypass with a strobe at each
distance from 1 to 14 cycles after a kernel write starts, so that one write
lands in the strobe cycle itself. Whether each of these writes is refused
depends on its landing cycle, so its answer is not compared, but it rewrites a
tap with its present value and the output is the same either way. The attempts
lie 2000 cycles apart, which is a whole number of clk_cfg periods at the
default clock periods, so every write lands at the same distance from its
start.
"""


CASE_BUILDERS = {
    "bypass": case_bypass,
    "single_peak": case_single_peak,
    "peak_dense": case_peak_dense,
    "guard": case_guard,
    "modes": case_modes,
    "cfg_port": case_cfg_port,
    "resets": case_resets,
    "budget": case_budget,
    "saturation": case_saturation,
    "workload": case_workload,
}


def main(names):
    os.makedirs(CASES, exist_ok=True)
    wanted = names or list(CASE_BUILDERS) + ["allocator", "budget_unit"]
    built = {}
    for name in wanted:
        if name == "budget_unit":
            print("budget_unit: %d cycles" % budget_vectors())
            continue
        if name == "allocator":
            if "peak_dense" not in built:
                built["peak_dense"] = case_peak_dense()
                built["peak_dense"].write_files()
            count = allocator_vectors(built["peak_dense"])
            print("allocator: %d cycles" % count)
            continue
        if name not in CASE_BUILDERS:
            raise SystemExit("unknown case %s" % name)
        case = CASE_BUILDERS[name]()
        case.write_files()
        built[name] = case
        compared = len(case.stim) - sum(case.dont_care_mask)
        print("%s: %d cycles, %d host operations, %d compared" % (name, len(case.stim), len(case.ops), compared))
    with open(os.path.join(CASES, "README.rst"), "w") as handle:
        handle.write(README)


if __name__ == "__main__":
    main(sys.argv[1:])
