import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cfr_model import (  # noqa: E402
    ADDR_CTRL, ADDR_KERNEL, ADDR_S1_SCALE, ADDR_S1_SHIFT, ADDR_S1_THRESHOLD, Allocator,
    BROADCAST_CPG, BudgetTracker, CPGS_PER_STAGE, CENTRE_TAP, LATENCY, Simulation, TAPS,
    cancellation_errors, error_energy, magnitude2, pack_sample, pack_tap, round_shift,
    saturate, scale_entry, split_error, split_ratio,
)

THRESHOLD = 0x10000
SHIFT = 13


def run_single_peak(centre=1024, amplitude=0.9):
    accesses = []

    def write(address, data):
        accesses.append((len(accesses) + 2, True, address, data))

    # an impulse kernel, so only the peak sample is touched
    for kernel in (0, 1):
        for tap in range(TAPS):
            value = pack_tap(centre, 0) if tap == CENTRE_TAP else 0
            write(ADDR_KERNEL | BROADCAST_CPG << 9 | kernel << 8 | tap, value)
    for index in range(64):
        write(ADDR_S1_SCALE + index, scale_entry(THRESHOLD, SHIFT, index))
    write(ADDR_S1_THRESHOLD, THRESHOLD)
    write(ADDR_S1_SHIFT, SHIFT)
    write(ADDR_CTRL, 0x2)

    strobe = len(accesses) + 20
    peak = strobe + 50
    stim = [0] * (peak + 400)
    stim[strobe] = 1 << 33
    for cycle in range(strobe, peak + 100):
        stim[cycle] |= 1 << 32 | pack_sample(1000, -500)
    level = int(amplitude * 32767 / 1.4142)
    stim[peak] = 1 << 32 | pack_sample(level, -level)
    return Simulation(stim, accesses, record=True).run(), peak


def test_rounding_helpers():
    assert round_shift(3, 1) == 2
    assert round_shift(-3, 1) == -1
    assert round_shift(5, 2) == 1
    assert round_shift(6, 2) == 2
    assert round_shift(-6, 2) == -1
    assert saturate(40000, 16) == 32767
    assert saturate(-40000, 16) == -32768
    assert magnitude2(-32768, -32768) == 1 << 19


def test_energy_rounding():
    assert error_energy(2047, 2047) == 32736
    assert error_energy(-2047, 0) == 16368
    assert error_energy(8, 8) == 1
    assert error_energy(7, 7) == 0


def test_split_edges():
    error = (-1001, 777)
    assert split_error(0, error) == ((0, 0), error)
    assert split_error(4096, error) == (error, (0, 0))
    gsm, lte = split_error(2048, (-3, 3))
    assert gsm == (-1, 2) and lte == (-2, 1)
    assert split_ratio(0, 0) is None
    assert split_ratio(2, 1) == 2731


def test_single_peak_reduced_to_threshold():
    simulation, peak = run_single_peak()
    made = simulation.decision_list(0)
    assert [sample for _, sample, _ in made] == [peak + 2]
    assert cancellation_errors(simulation, THRESHOLD) == []


def test_wrong_centre_tap_is_reported():
    simulation, peak = run_single_peak(centre=700)
    errors = cancellation_errors(simulation, THRESHOLD)
    assert [sample for sample, _, _ in errors] == [peak + 2]


def test_bypass_latency():
    stim = [0] * 400
    stim[10] = 1 << 32 | pack_sample(1234, -4321)
    simulation = Simulation(stim).run()
    valid = [cycle for cycle, word in enumerate(simulation.outputs) if word >> 32 & 1]
    assert valid == [10 + LATENCY]
    assert simulation.outputs[10 + LATENCY] & 0xFFFFFFFF == pack_sample(1234, -4321)


def commit(tracker, gsm, lte):
    tracker.write = (0, gsm)
    tracker.clock(False, [])
    tracker.write = (1, lte)
    tracker.clock(False, [])
    for _ in range(16):
        tracker.clock(False, [])
    tracker.clock(True, [])


def test_divider_after_strobe():
    tracker = BudgetTracker()
    commit(tracker, 3000, 1000)
    assert tracker.budget == [3000, 1000]
    assert tracker.split == 3072
    for _ in range(40):
        tracker.clock(False, [])

    # a charge in the strobe's cycle belongs to the new window
    tracker.clock(False, [(True, 1000, 0)])
    tracker.clock(True, [])
    assert tracker.totals == [1000, 0]
    for cycle in range(2, 18):
        tracker.clock(False, [])
        assert tracker.split == (3072 if cycle < 17 else 2731), cycle


def test_budget_pending_until_ratio_ready():
    tracker = BudgetTracker()
    tracker.write = (0, 100)
    tracker.clock(False, [])
    for _ in range(15):
        tracker.clock(False, [])
    tracker.clock(True, [])
    assert tracker.pending and tracker.budget[0] == 0xFFFFFFFF
    tracker.clock(True, [])
    assert not tracker.pending and tracker.budget[0] == 100


def test_both_exhausted_keeps_split():
    tracker = BudgetTracker()
    commit(tracker, 300, 100)
    assert tracker.split == 3072
    tracker.clock(False, [(True, 300, 100)])
    tracker.clock(False, [])
    assert tracker.exhausted()
    for _ in range(40):
        tracker.clock(False, [])
    assert tracker.split == 3072


def drive(allocator, candidates, guard, cycles):
    decisions = {}
    for cycle in range(cycles):
        valid = cycle in candidates
        chosen = allocator.clock(True, False, valid, 300000, 200000, guard)
        if chosen is not None:
            decisions[cycle] = chosen
    return decisions


def test_guard_zero_and_full():
    allocator = Allocator()
    peaks = {10 + 2 * number for number in range(CPGS_PER_STAGE + 1)}
    decisions = drive(allocator, peaks, 0, 40)
    assert decisions == {10 + 2 * cpg: cpg for cpg in range(CPGS_PER_STAGE)}

    allocator = Allocator()
    decisions = drive(allocator, {10, 264, 265, 520}, 255, 600)
    assert decisions == {10: 0, 265: 1, 520: 0}


def test_cpg_free_after_256_samples():
    allocator = Allocator()
    peaks = {10 + 2 * cpg for cpg in range(CPGS_PER_STAGE)} | {10 + 255, 10 + 256}
    decisions = drive(allocator, peaks, 0, 300)
    expected = {10 + 2 * cpg: cpg for cpg in range(CPGS_PER_STAGE)}
    expected[266] = 0
    assert decisions == expected


def test_refill_after_inactive():
    allocator = Allocator()
    for _ in range(10):
        allocator.clock(True, False, False, 0, 0, 0)
    allocator.clock(False, False, False, 0, 0, 0)
    made = [allocator.clock(True, False, True, 300000, 200000, 0) for _ in range(6)]
    assert made == [None, None, None, None, 0, 1]


def test_kernel_write_in_the_strobe_cycle_that_ends_bypass():
    strobe = 30
    for offset, refused in ((-1, False), (0, False), (1, True)):
        accesses = [(2, True, ADDR_CTRL, 0x2), (strobe + offset, True, ADDR_KERNEL | 5, pack_tap(7, 9))]
        stim = [0] * 60
        stim[strobe] = 1 << 33
        simulation = Simulation(stim, accesses).run()
        assert simulation.results[1] == (refused, 0)
        written = simulation.block.stages[0].cpg[0].kernel[5][0]
        assert written == (None if refused else (7, 9))
