import math
from dataclasses import dataclass, field

import numpy as np

CELLS = 512
PULSES = 8
FILTERS = 8
BURSTS = 4
BEAMS = 4
BURST_SAMPLES = CELLS * PULSES
DWELL_SAMPLES = BURST_SAMPLES * BURSTS
SHORTEST_PULSE_INTERVAL = 39000

LOG_TABLE = (0, 1, 1, 2, 3, 3, 4, 4, 5, 5, 6, 6, 6, 7, 7, 7)
REFERENCE_CELLS = 16
GUARD_CELLS = 1
CANDIDATE_CAP = 512
PASS_TIMEOUT = 8192
BROADCAST = 15

TAG_IDLE = 0
TAG_SAMPLE = 1
TAG_BURST = 2
TAG_DWELL = 3

ACTION_SILENT = 1
ACTION_TAG2 = 2
ACTION_TAG3 = 3


class TimingDependent(Exception):
    """The case would make the reports depend on cycle timing."""


@dataclass
class Target:
    beam: int
    dwell: int
    burst: int
    cell: int
    amplitude: int
    step: int


@dataclass
class Case:
    name: str
    dwells: int
    pulse_interval: int
    noise_shift: int
    seeds: list
    controls: list
    ring_writes: list
    targets: list


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate16(value):
    return max(-32768, min(32767, value))


def sine_table():
    return [int(math.floor(32767 * math.sin(2 * math.pi * i / 256) + 0.5)) for i in range(256)]


SINE = sine_table()


# register ring

def clamp(value, low, high):
    return max(low, min(high, value))


class TopRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.prf_cells = [512] * BURSTS
        self.unfold_cells = 4096
        self.vel_bins = 256
        self.vel_steps = [0] * BURSTS
        self.pass_bursts = 3
        self.vote_bursts = 3

    @property
    def coincidence_word(self):
        return self.pass_bursts | (self.vote_bursts << 4)

    def write(self, address, data):
        if address == 0x0010 and data & 1:
            raise NotImplementedError("BIST is not modelled")
        if 0x0020 <= address <= 0x0023:
            self.prf_cells[address - 0x0020] = clamp(data & 0x3FF, 64, 512)
        elif address == 0x0024:
            self.unfold_cells = clamp(data & 0x1FFF, 1, 4096)
        elif address == 0x0025:
            self.vel_bins = clamp(data & 0x1FF, 1, 256)
        elif address == 0x0026:
            self.pass_bursts = clamp(data & 7, 2, 4)
            self.vote_bursts = clamp((data >> 4) & 7, 3, 4)
        elif 0x0028 <= address <= 0x002B:
            self.vel_steps[address - 0x0028] = data & 0xFFFF


class BeamRegisters:
    def __init__(self):
        self.run = 0
        self.thresholds = [24] * BURSTS
        self.prf_cells = [512] * BURSTS
        self.weights = [None] * 256

    def write(self, address, data):
        if address == 0x0010:
            self.run = data & 1
        elif 0x0020 <= address <= 0x0023:
            self.thresholds[address - 0x0020] = data & 0xFF
        elif 0x0024 <= address <= 0x0027:
            self.prf_cells[address - 0x0024] = clamp(data & 0x3FF, 64, 512)
        elif 0x0100 <= address <= 0x01FF:
            self.weights[address - 0x0100] = data & 0xFFFFFFFF

    def weight_matrices(self, burst):
        weight_i = np.zeros((FILTERS, PULSES), dtype=np.int64)
        weight_q = np.zeros((FILTERS, PULSES), dtype=np.int64)
        for f in range(FILTERS):
            for p in range(PULSES):
                word = self.weights[(burst << 6) | (f << 3) | p]
                if word is None:
                    raise ValueError("weight memory not written")
                weight_i[f, p] = signed(word >> 16, 16)
                weight_q[f, p] = signed(word, 16)
        return weight_i, weight_q


def apply_ring_writes(writes):
    top = TopRegisters()
    beams = [BeamRegisters() for _ in range(BEAMS)]
    nodes = [top] + beams
    for node, address, data in writes:
        if node == BROADCAST:
            for target in beams:
                target.write(address, data)
        else:
            nodes[node].write(address, data)
    return top, beams


# sample streams

def xorshift32(x):
    x ^= (x << 13) & 0xFFFFFFFF
    x ^= x >> 17
    x ^= (x << 5) & 0xFFFFFFFF
    return x


def nominal_tag(position):
    within = position % DWELL_SAMPLES
    if within == 0:
        return TAG_DWELL
    if within % BURST_SAMPLES == 0:
        return TAG_BURST
    return TAG_SAMPLE


def beam_stream(case, beam):
    """Yields (s, tag, I, Q) for every sample that the beam sends."""
    control = case.controls[beam]
    control_index = control & 0xFFFF
    action = (control >> 16) & 3
    silence = (control >> 24) & 0xFF
    silent_end = (control_index // CELLS + silence) * CELLS if silence else 1 << 62

    echoes = {}
    for target in case.targets:
        if target.beam == beam:
            key = (target.dwell, target.burst, target.cell)
            echoes.setdefault(key, []).append(target)

    x = case.seeds[beam]
    for s in range(case.dwells * DWELL_SAMPLES):
        if action == ACTION_SILENT and control_index <= s < silent_end:
            continue

        tag = nominal_tag(s)
        if action == ACTION_TAG2 and s == control_index:
            tag = TAG_BURST
        if action == ACTION_TAG3 and s == control_index:
            tag = TAG_DWELL

        x = xorshift32(x)
        i = signed(x >> 16, 16) >> case.noise_shift
        q = signed(x, 16) >> case.noise_shift

        dwell, within = divmod(s, DWELL_SAMPLES)
        burst = within // BURST_SAMPLES
        pulse = (within // CELLS) % PULSES
        for target in echoes.get((dwell, burst, s % CELLS), ()):
            phase = (target.step * pulse) % 256
            i += (target.amplitude * SINE[(phase + 64) % 256]) >> 15
            q += (target.amplitude * SINE[phase]) >> 15

        yield s, tag, saturate16(i), saturate16(q)


# doppler filter and log magnitude

def doppler_filter(samples_i, samples_q, weight_i, weight_q):
    """Samples are [pulse][cell], weights [filter][pulse]; returns yI, yQ as [filter][cell]."""
    acc_i = weight_i @ samples_i - weight_q @ samples_q
    acc_q = weight_i @ samples_q + weight_q @ samples_i
    return acc_i >> 15, acc_q >> 15


def magnitude(y_i, y_q):
    return np.abs(y_i) + np.abs(y_q)


def log_magnitude(mag):
    mag = int(mag)
    if mag < 0 or mag >= 1 << 22:
        raise ValueError("magnitude out of range")
    if mag == 0:
        return 0
    e = mag.bit_length() - 1
    if e >= 4:
        t = (mag >> (e - 4)) & 15
    else:
        t = (mag << (4 - e)) & 15
    return 8 * (e + 1) + LOG_TABLE[t]


# cfar

def cfar_hits(levels, prf_cells, threshold):
    """Levels are [filter][cell]; returns the hit byte of every cell.

    Cells from prf_cells on are outside the range. A burst cut short in pulse 7 passes the
    stored cells as prf_cells, which can leave a cell without a complete side; it never hits.
    """
    levels = np.asarray(levels, dtype=np.int64)
    running = np.zeros((FILTERS, CELLS + 1), dtype=np.int64)
    running[:, 1:] = np.cumsum(levels, axis=1)
    span = REFERENCE_CELLS + GUARD_CELLS
    hits = [0] * CELLS
    for r in range(min(prf_cells, CELLS)):
        lag_complete = r - span >= 0
        lead_complete = r + span <= prf_cells - 1
        level = levels[:, r]
        if lag_complete:
            sum_lag = running[:, r - GUARD_CELLS] - running[:, r - span]
        if lead_complete:
            sum_lead = running[:, r + span + 1] - running[:, r + GUARD_CELLS + 1]

        if lag_complete and lead_complete:
            detect = 32 * level > sum_lag + sum_lead + 32 * threshold
        elif lag_complete:
            detect = 16 * level > sum_lag + 16 * threshold
        elif lead_complete:
            detect = 16 * level > sum_lead + 16 * threshold
        else:
            continue

        hits[r] = sum(1 << f for f in range(FILTERS) if detect[f])
    return hits


def detect_burst(samples_i, samples_q, registers, burst, stored_cells=CELLS):
    weight_i, weight_q = registers.weight_matrices(burst)
    y_i, y_q = doppler_filter(samples_i, samples_q, weight_i, weight_q)
    mags = magnitude(y_i, y_q)
    levels = [[log_magnitude(m) for m in row] for row in mags]
    limit = min(registers.prf_cells[burst], stored_cells)
    return cfar_hits(levels, limit, registers.thresholds[burst])


# partition

class Partition:
    def __init__(self, registers):
        self.registers = registers
        self.in_dwell = False
        self.position = 0
        self.dwells_accepted = 0
        self.dwell_bit = 0
        self.tag_errors = 0
        self.dropped_samples = 0
        self.samples_i = np.zeros((PULSES, CELLS), dtype=np.int64)
        self.samples_q = np.zeros((PULSES, CELLS), dtype=np.int64)

    def accept(self, tag, i, q):
        """Takes one sample; returns the records of a burst when the sample completes it."""
        if tag == TAG_IDLE:
            return None
        if not self.registers.run:
            records = self.leave()
            self.dropped_samples += 1
            return records

        if not self.in_dwell:
            if tag != TAG_DWELL:
                self.dropped_samples += 1
                return None
            if self.dwells_accepted:
                self.dwell_bit ^= 1
            self.dwells_accepted += 1
            self.in_dwell = True
            self.position = 0
        elif tag != nominal_tag(self.position):
            self.tag_errors += 1
            return self.leave()

        within = self.position % BURST_SAMPLES
        self.samples_i[within // CELLS, within % CELLS] = i
        self.samples_q[within // CELLS, within % CELLS] = q
        self.position += 1
        if self.position % BURST_SAMPLES:
            return None

        burst = self.position // BURST_SAMPLES - 1
        if self.position == DWELL_SAMPLES:
            self.in_dwell = False
        return self.records(burst, CELLS)

    def leave(self):
        """Ends an open dwell; a burst that the Doppler engine has started is still completed."""
        if not self.in_dwell:
            return None
        self.in_dwell = False
        within = self.position % BURST_SAMPLES
        if within // CELLS != PULSES - 1:
            return None

        # the engine starts a burst once the first pair of pulse 7 is stored
        stored_pairs = (within % CELLS) // 2
        if stored_pairs == 0:
            return None
        return self.records(self.position // BURST_SAMPLES, 2 * stored_pairs)

    def records(self, burst, stored_cells):
        hits = detect_burst(self.samples_i, self.samples_q, self.registers, burst, stored_cells)
        return [(self.dwell_bit, burst, r, hits[r]) for r in range(CELLS)]


# coincidence

@dataclass
class Candidate:
    beam: int
    first: int
    last: int
    masks: list

    @property
    def range_cell(self):
        return (self.first + self.last) // 2

    @property
    def extent(self):
        return min(self.last - self.first, 15)


def coincidence(bank_bytes, prf_cells, unfold_cells, pass_bursts=3):
    """bank_bytes[k][b][q] is the byte of beam b at residue q of bank k, zero when unwritten."""
    def byte(k, b, u):
        if u < 0 or u >= unfold_cells:
            return 0
        return bank_bytes[k][b][u % prf_cells[k]]

    candidates = []
    runs = [None] * BEAMS
    for u in range(unfold_cells + 1):
        for b in range(BEAMS):
            passes = False
            if u < unfold_cells:
                near = [byte(k, b, u - 1) | byte(k, b, u) | byte(k, b, u + 1) for k in range(BURSTS)]
                within = sum(1 for m in near if m)
                centre = any(byte(k, b, u) for k in range(BURSTS))
                passes = within >= pass_bursts and centre

            if passes:
                if runs[b] is None:
                    runs[b] = Candidate(b, u, u, list(near))
                else:
                    runs[b].last = u
                    runs[b].masks = [m | n for m, n in zip(runs[b].masks, near)]
            elif runs[b] is not None:
                candidates.append(runs[b])
                runs[b] = None
    return candidates


# velocity

def predicted_filter(v, vel_step):
    return ((v * vel_step) >> 13) % FILTERS


def resolve_velocity(masks, vel_steps, vel_bins, vote_bursts=3):
    """Returns (velocity, vote mask), or None when no bin gets vote_bursts votes."""
    for v in range(vel_bins):
        votes = 0
        for k in range(BURSTS):
            if (masks[k] >> predicted_filter(v, vel_steps[k])) & 1:
                votes |= 1 << k
        if bin(votes).count("1") >= vote_bursts:
            return v, votes
    return None


def lowest_bit(mask):
    if mask == 0:
        return 0
    return (mask & -mask).bit_length() - 1


# reports

def pack_plot(beam, dwell_number, range_cell, velocity, resolved, burst_mask, vote_mask, filters, extent):
    word = (beam & 3) << 61
    word |= (dwell_number & 0xFFFF) << 45
    word |= (range_cell & 0xFFF) << 33
    word |= (velocity & 0xFF) << 25
    word |= (resolved & 1) << 24
    word |= (burst_mask & 0xF) << 20
    word |= (vote_mask & 0xF) << 16
    for k in range(BURSTS):
        word |= (filters[k] & 7) << (4 + 3 * k)
    word |= extent & 0xF
    return word


def pack_closing(dwell_number, plots, incomplete, cap, aborted, missing, last_cell, dropped, early):
    word = 1 << 63
    word |= (dwell_number & 0xFFFF) << 47
    word |= (plots & 0x3FF) << 37
    word |= (incomplete & 1) << 36
    word |= (cap & 1) << 35
    word |= (aborted & 1) << 34
    word |= (missing & 0xFFFF) << 18
    word |= (last_cell & 0xFFF) << 6
    word |= min(dropped, 31) << 1
    word |= early & 1
    return word


def plot_report(candidate, dwell_number, vel_steps, vel_bins, vote_bursts=3):
    burst_mask = sum(1 << k for k in range(BURSTS) if candidate.masks[k])
    result = resolve_velocity(candidate.masks, vel_steps, vel_bins, vote_bursts)
    if result is None:
        filters = [lowest_bit(m) for m in candidate.masks]
        return pack_plot(candidate.beam, dwell_number, candidate.range_cell, 0, 0, burst_mask, 0, filters, candidate.extent)
    velocity, votes = result
    filters = [predicted_filter(velocity, s) for s in vel_steps]
    return pack_plot(candidate.beam, dwell_number, candidate.range_cell, velocity, 1, burst_mask, votes, filters, candidate.extent)


# top

@dataclass
class Dwell:
    number: int
    half: int
    written: int = 0
    state: str = "waiting"
    later_bursts: bool = False
    burst3_written: bool = False
    summary: dict = field(default_factory=dict)


class Top:
    def __init__(self, registers):
        self.registers = registers
        self.next_number = 0
        self.banks = np.zeros((BURSTS, 2, BEAMS, CELLS), dtype=np.int64)
        self.halves = [None, None]
        self.newest = None
        self.joined = [None] * BEAMS
        self.beam_bits = [0] * BEAMS
        self.link_errors = 0
        self.reports = []
        self.dwells = []
        self.partitions = []

    def open_dwell(self):
        half = self.next_number % 2
        previous = self.halves[half]
        if previous is not None and previous.state != "done":
            raise TimingDependent(f"dwell {previous.number} still owns half {half}")
        other = self.halves[1 - half]
        if other is not None and other.state == "waiting":
            self.run_pass(other)

        dwell = Dwell(self.next_number, half)
        self.next_number = (self.next_number + 1) & 0xFFFF
        self.halves[half] = dwell
        self.newest = dwell
        self.dwells.append(dwell)
        return dwell

    def join(self, beam):
        newest = self.newest
        if newest is not None and self.joined[beam] is not newest and not newest.later_bursts:
            self.joined[beam] = newest
        else:
            self.joined[beam] = self.open_dwell()

    def receive(self, beam, record):
        bit, burst, cell, hits = record
        if burst == 0 and cell == 0:
            self.join(beam)
            self.beam_bits[beam] = bit
        dwell = self.joined[beam]
        if dwell is None or bit != self.beam_bits[beam]:
            self.link_errors += 1
            return
        if dwell.state != "waiting":
            raise TimingDependent(f"beam {beam} writes half {dwell.half} after the pass of dwell {dwell.number} started")

        self.banks[burst, dwell.half, beam, cell] = hits
        if burst:
            dwell.later_bursts = True
        bit_index = BURSTS * burst + beam
        if cell == 0:
            dwell.written &= ~(1 << bit_index)
        if cell == CELLS - 1:
            dwell.written |= 1 << bit_index
            if burst == 3:
                dwell.burst3_written = True
        if dwell.written == 0xFFFF:
            self.run_pass(dwell)

    def fire_timeouts(self):
        for dwell in self.dwells:
            if dwell.state == "waiting" and dwell.burst3_written:
                self.run_pass(dwell)

    def run_pass(self, dwell):
        regs = self.registers

        # the rule is taken once, as the pass starts
        pass_bursts = regs.pass_bursts
        vote_bursts = regs.vote_bursts

        bank_bytes = [[[0] * CELLS for _ in range(BEAMS)] for _ in range(BURSTS)]
        for k in range(BURSTS):
            for b in range(BEAMS):
                if (dwell.written >> (BURSTS * k + b)) & 1:
                    bank_bytes[k][b] = [int(x) for x in self.banks[k, dwell.half, b]]

        candidates = coincidence(bank_bytes, regs.prf_cells, regs.unfold_cells, pass_bursts)
        accepted = candidates[:CANDIDATE_CAP]
        dropped = len(candidates) - len(accepted)
        for candidate in accepted:
            self.reports.append(plot_report(candidate, dwell.number, regs.vel_steps, regs.vel_bins, vote_bursts))

        missing = ~dwell.written & 0xFFFF
        early = missing != 0
        self.reports.append(pack_closing(dwell.number, len(accepted), 0, dropped > 0, 0, missing,
                                         regs.unfold_cells - 1, dropped, early))
        dwell.state = "done"
        dwell.summary = {
            "number": dwell.number,
            "plots": len(accepted),
            "candidates": len(candidates),
            "dropped": dropped,
            "missing": missing,
            "early": early,
            "cells": regs.unfold_cells,
            "pass_bursts": pass_bursts,
            "vote_bursts": vote_bursts,
            "resolved": sum(1 for c in accepted if resolve_velocity(c.masks, regs.vel_steps, regs.vel_bins, vote_bursts)),
        }


# whole case

def run_case(case):
    """Returns the expected reports of a case and the top that produced them."""
    if case.pulse_interval < SHORTEST_PULSE_INTERVAL:
        raise ValueError("pulse interval below the shortest accepted")
    top_registers, beam_registers = apply_ring_writes(case.ring_writes)
    for registers in beam_registers:
        if registers.prf_cells != top_registers.prf_cells:
            raise ValueError("partition and top disagree on the PRF intervals")

    blocks = {}
    partitions = [Partition(registers) for registers in beam_registers]
    for beam, partition in enumerate(partitions):
        for s, tag, i, q in beam_stream(case, beam):
            records = partition.accept(tag, i, q)
            if records is not None:
                blocks.setdefault(s // BURST_SAMPLES, {})[beam] = records

    top = Top(top_registers)
    top.partitions = partitions
    for slot in sorted(blocks):
        senders = sorted(blocks[slot])
        for cell in range(CELLS):
            for beam in senders:
                top.receive(beam, blocks[slot][beam][cell])
        top.fire_timeouts()

    for dwell in top.dwells:
        if dwell.state != "done":
            raise TimingDependent(f"dwell {dwell.number} is never closed within the case")
    return top.reports, top


def decode_report(word):
    if word >> 63:
        return {
            "type": "closing",
            "dwell": (word >> 47) & 0xFFFF,
            "plots": (word >> 37) & 0x3FF,
            "incomplete": (word >> 36) & 1,
            "cap": (word >> 35) & 1,
            "aborted": (word >> 34) & 1,
            "missing": (word >> 18) & 0xFFFF,
            "last": (word >> 6) & 0xFFF,
            "dropped": (word >> 1) & 0x1F,
            "early": word & 1,
        }
    return {
        "type": "plot",
        "beam": (word >> 61) & 3,
        "dwell": (word >> 45) & 0xFFFF,
        "range": (word >> 33) & 0xFFF,
        "velocity": (word >> 25) & 0xFF,
        "resolved": (word >> 24) & 1,
        "bursts": (word >> 20) & 0xF,
        "votes": (word >> 16) & 0xF,
        "filters": [(word >> (4 + 3 * k)) & 7 for k in range(BURSTS)],
        "extent": word & 0xF,
    }
