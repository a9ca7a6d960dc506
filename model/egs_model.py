"""Bit-exact reference model of the echo synthesizer, as doc/specification.rst defines it.

Usage::

    from egs_model import EgsModel
    model = EgsModel({"target_enable": 0x0003, "segment_shift": 6, "smooth_shift": 2})
    model.load_entry(target=0, entry=0, doppler=-1234567, delay=16 * 150, rcs=40000)
    result = model.run(rx_i, rx_q, rx_valid, events=[(5000, "enable", 0x0001)])
    result["tx_i"][s]   # at the tx pins in cycle s + model.latency["RX_TO_TX_LATENCY"]

Sample 0 is the first clk_core cycle after reset whose rx sample is captured. Registers
given to the constructor hold from sample 0, other fields keep their reset values. Each run
starts from reset and keeps the trajectory tables as the events leave them, so a reset of
clk_core in mid-traffic is a second run of the same model after
model.set_registers(...), because that reset also returns the registers to their reset
values. The latency constants are read from rtl/egs_pkg.sv and the sine table from
rtl/quarter_wave_table.sv.
"""

import pathlib
import re

import numpy as np

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
PACKAGE_FILE = REPOSITORY / "rtl" / "egs_pkg.sv"
TABLE_FILE = REPOSITORY / "rtl" / "quarter_wave_table.sv"

# FIXED ARITHMETIC
ANGLE_MASK = (1 << 20) - 1
HALF_CYCLE = 1 << 19
CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20)
CORDIC_WIDTH = 26
COARSE_ITERATIONS = 4
FRACTION_LIMIT = 511
SLOPE_SCALE = {5: 98400, 6: 98328, 7: 98310, 8: 98306, 9: 98304, 10: 98304}
CORRECTION_SCALE = 6434
DWELL_LIMIT = (1 << 20) - 1
SEGMENTS = 256
ENTRIES = 256
PHASE_MASK = 0xFFFFFFFF

REGISTER_RESET = {
    "target_enable": 0,
    "detect_threshold": 0x40,
    "min_dwell": 1024,
    "segment_shift": 5,
    "smooth_shift": 2,
}

# Writes this close before the cycle that takes a value have a free order in the design.
FREE_ORDER_WINDOW = 16


def read_package(path=PACKAGE_FILE):
    """Integer localparams of egs_pkg, evaluated in order."""
    values = {}
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);")
    for name, expression in pattern.findall(pathlib.Path(path).read_text()):
        expression = re.sub(r"\$clog2\s*\(", "clog2(", expression)
        values[name] = int(eval(expression, {"__builtins__": {}, "clog2": lambda v: (int(v) - 1).bit_length()}, dict(values)))
    return values


FRACTION_ITERATIONS = read_package()["FRACTION_ITERATIONS"]


def read_table(path=TABLE_FILE):
    """The 256 entries of the generated quarter-wave table module."""
    entries = re.findall(r"8'd(\d+):\s*value\s*=\s*15'd(\d+);", pathlib.Path(path).read_text())
    table = np.zeros(256, dtype=np.int64)
    for address, value in entries:
        table[int(address)] = int(value)
    if len(entries) != 256 or table.max() >= 1 << 15:
        raise ValueError(f"{path} does not hold 256 table entries of 15 bits")
    return table


def signed(value, width):
    """Two's complement reading of the low bits of a scalar or an integer array."""
    mask = (1 << width) - 1
    half = 1 << (width - 1)
    return ((value & mask) ^ half) - half


def round_shift(value, shift):
    """Round to nearest, halves up, by an arithmetic right shift."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


# FREQUENCY ESTIMATE

def products(i, q, valid):
    """re, im of x[n] conj(x[n-1]) and ev, for samples that are zero where not valid."""
    i = np.where(valid, np.asarray(i, dtype=np.int64), 0)
    q = np.where(valid, np.asarray(q, dtype=np.int64), 0)
    valid = np.asarray(valid, dtype=bool)
    i_last = np.concatenate(([0], i[:-1]))
    q_last = np.concatenate(([0], q[:-1]))
    valid_last = np.concatenate(([False], valid[:-1]))
    real = i * i_last + q * q_last
    imaginary = q * i_last - i * q_last
    return real, imaginary, valid & valid_last


def cordic(real, imaginary):
    """Fine frequency f (16 bits), coarse frequency fc (8 bits) and early frequency e (16 bits), all signed."""
    real = np.asarray(real, dtype=np.int64)
    imaginary = np.asarray(imaginary, dtype=np.int64)
    negate = real < 0
    x = signed(np.where(negate, -real, real), CORDIC_WIDTH)
    y = signed(np.where(negate, -imaginary, imaginary), CORDIC_WIDTH)
    z = np.where(negate, HALF_CYCLE, 0).astype(np.int64)
    coarse = None
    early = None
    for index, angle in enumerate(CORDIC_ANGLES):
        up = y >= 0
        x_next = np.where(up, x + (y >> index), x - (y >> index))
        y_next = np.where(up, y - (x >> index), y + (x >> index))
        z = np.where(up, z + angle, z - angle) & ANGLE_MASK
        x = signed(x_next, CORDIC_WIDTH)
        y = signed(y_next, CORDIC_WIDTH)
        if index == COARSE_ITERATIONS - 1:
            coarse = signed(z >> 12, 8)
        if index == FRACTION_ITERATIONS - 1:
            early = signed(z >> 4, 16)
    fine = signed(z >> 4, 16)
    return fine, coarse, early


# START FRACTION

def start_fraction(early, valid, start):
    """Q1.8 fraction of a sample by which the true ramp start precedes the declared start sample."""
    if start < 2 or start + 1 >= len(early) or not all(valid[start - 2:start + 2]):
        return 0
    before, straddle, marked, after = (int(value) for value in early[start - 2:start + 2])
    numerator = 2 * before - straddle - marked
    denominator = before - after
    if numerator < 0 or denominator <= 0:
        return 0
    return min((numerator << 8) // denominator, FRACTION_LIMIT)


def fraction_slope(first_slope, fraction):
    """First slope times the fraction, rounded by 8 bits and saturated to the slope format."""
    value = round_shift(int(first_slope) * int(fraction), 8)
    return max(-(1 << 31), min((1 << 31) - 1, value))


# SLOPE FIT AND SMOOTHING

def fit_slope(estimates, shift):
    """Least-squares slope of one segment of 2^shift estimates, LSB 2^-40 cycle per sample squared."""
    length = 1 << shift
    estimates = [int(value) for value in estimates]
    if len(estimates) != length:
        raise ValueError("segment length does not match its shift")
    total = sum(estimates)
    moment = sum(index * value for index, value in enumerate(estimates))
    numerator = 2 * moment - (length - 1) * total
    slope = round_shift(numerator * SLOPE_SCALE[shift], 3 * shift - 10)
    return max(-(1 << 31), min((1 << 31) - 1, slope))


def smooth(old, slope, shift):
    """Profile entry after one fitted segment, with the old entry usable."""
    return old + round_shift(slope - old, shift)


# TARGET ARITHMETIC

def increment(slope, delay, doppler):
    """Phase increment for a slope and an entry, modular in 32 bits."""
    return (round_shift(int(slope) * int(delay), 12) + int(doppler)) & PHASE_MASK


def sine_cosine(phase, table):
    """Sine and cosine (17 bits) of 32-bit phases, with first-order correction."""
    phase = np.asarray(phase, dtype=np.int64) & PHASE_MASK
    table = np.asarray(table, dtype=np.int64)
    quadrant = phase >> 30
    address = (phase >> 22) & 0xFF
    residue = (phase >> 12) & 0x3FF
    offset = 2 * residue + 1 - 1024
    slope = (offset * CORRECTION_SCALE) >> 8
    sine_entry = table[address]
    cosine_entry = table[255 - address]
    sine_first = sine_entry + round_shift(cosine_entry * slope, 23)
    cosine_first = cosine_entry - round_shift(sine_entry * slope, 23)
    quadrants = [quadrant == 0, quadrant == 1, quadrant == 2]
    sine = np.select(quadrants, [sine_first, cosine_first, -sine_first], -cosine_first)
    cosine = np.select(quadrants, [cosine_first, -sine_first, -cosine_first], sine_first)
    return sine, cosine


def scale(value, rcs):
    """RCS scaling of a sine or cosine (20 bits)."""
    return round_shift(np.asarray(value, dtype=np.int64) * int(rcs), 12)


def mix(i, q, valid, combined_cosine, combined_sine):
    """tx_i, tx_q of the delayed rx sample times the conjugate of the summed tone."""
    i = np.where(valid, np.asarray(i, dtype=np.int64), 0)
    q = np.where(valid, np.asarray(q, dtype=np.int64), 0)
    tx_i = np.clip(round_shift(i * combined_cosine + q * combined_sine, 17), -8192, 8191)
    tx_q = np.clip(round_shift(q * combined_cosine - i * combined_sine, 17), -8192, 8191)
    return tx_i, tx_q


# WHOLE BLOCK

class ProfileBuffer:
    """One ramp profile buffer: 256 slopes with valid bits and a count of complete segments."""

    def __init__(self):
        self.slopes = np.zeros(SEGMENTS, dtype=np.int64)
        self.valid = np.zeros(SEGMENTS, dtype=bool)
        self.count = 0

    def snapshot(self, select):
        return {"select": select, "count": self.count, "slopes": self.slopes.copy(), "valid": self.valid.copy()}


class EgsModel:
    """Reference model of egs_top with its partitions."""

    def __init__(self, config=None):
        """config: register values from sample 0, names as in REGISTER_RESET."""
        self.latency = read_package()
        self.table = read_table()
        self.partitions = self.latency["PARTITIONS"]
        self.targets_per_partition = self.latency["TARGETS_PER_PARTITION"]
        self.targets = self.partitions * self.targets_per_partition
        self.memory = np.zeros((self.targets, ENTRIES, 3), dtype=np.int64)
        self.set_registers(config)

    def set_registers(self, config=None):
        """Registers from sample 0 of the next run: reset values, then the given fields."""
        self.config = dict(REGISTER_RESET)
        for name, value in (config or {}).items():
            self._check_register(name, value)
            self.config[name] = value

    def load_entry(self, target, entry, doppler, delay, rcs):
        """Set one trajectory entry before the run (doppler signed or unsigned 32 bits)."""
        self.memory[target, entry] = (int(doppler) & PHASE_MASK, int(delay) & 0xFFFF, int(rcs) & 0xFFFF)

    def entry(self, target, entry):
        """Trajectory entry as (doppler unsigned, delay, rcs)."""
        return tuple(int(value) for value in self.memory[target, entry])

    def _check_register(self, name, value):
        if name not in REGISTER_RESET:
            raise ValueError(f"unknown register field {name}")
        if name == "segment_shift" and not 5 <= value <= 10:
            raise ValueError("segment_shift must be 5 to 10")
        if name == "smooth_shift" and not 0 <= value <= 7:
            raise ValueError("smooth_shift must be 0 to 7")

    def run(self, rx_i, rx_q, rx_valid, events=None, without_offset=(), free_writes="early"):
        """Run from reset over the given samples.

        events: list of (sample_index, kind, args...) in force from that sample (cycle) on:
          ("enable", mask), ("config", name, value), ("entry", target, entry, doppler, delay, rcs).
        An entry event is a committed table write. A chirp plays its entries and enables as
        they stand in the cycle its chirp_start reaches the partitions, and a ramp takes its
        segment fields as they stand at its first sample. Writes within 16 cycles before those
        cycles have a free order in the design and are listed in result["warnings"].

        free_writes gives the outcome of a table write in that window: "early" plays the new
        entry, "late" the old one. The design plays one of the two whole entries.

        without_offset lists chirps whose start offset is left out, as a reference for the
        latency figure.

        Returns a dict of numpy arrays indexed by sample s and of per-chirp lists:
          tx_i, tx_q, tx_valid: the tx sample carrying rx sample s;
          combined_cosine, combined_sine: C and S at the mixer;
          partition_cosine, partition_sine: [partition, s] sum_i and sum_q;
          phase, dphase, scaled_cosine, scaled_sine: [target, s], zero where inactive;
          active: [target, s]; real, imaginary, estimate_valid, frequency, coarse, early;
          starts: ramp starts n0; chirps: one dict per chirp (see _chirp_plan);
          profiles: one dict per ramp, the back buffer it filled; buffers: the two buffers at
          the end; status: the read-only registers at the end; warnings: free-order writes.
        """
        rx_i = np.asarray(rx_i, dtype=np.int64)
        rx_q = np.asarray(rx_q, dtype=np.int64)
        rx_valid = np.asarray(rx_valid, dtype=bool)
        count = len(rx_i)
        events = sorted(events or [], key=lambda event: event[0])
        warnings = []

        real, imaginary, estimate_valid = products(rx_i, rx_q, rx_valid)
        frequency, coarse, early = cordic(real, imaginary)

        timeline = self._register_timeline(events, count)
        starts = self._detect(estimate_valid, coarse, timeline, count)
        ramps = self._track(starts, frequency, estimate_valid, timeline, count, warnings)
        if free_writes not in ("early", "late"):
            raise ValueError("free_writes must be early or late")
        chirps = self._chirp_plan(starts, ramps, events, count, warnings, free_writes == "late")
        for plan in chirps:
            plan["fraction"] = start_fraction(early, estimate_valid, plan["start"])
            plan["fraction_slope"] = fraction_slope(plan["schedule"][0][1], plan["fraction"])
            if plan["chirp"] in without_offset:
                plan["fraction_slope"] = 0

        oscillators = self._oscillate(chirps, count)
        combined_cosine = oscillators["partition_cosine"].sum(axis=0)
        combined_sine = oscillators["partition_sine"].sum(axis=0)
        tx_i, tx_q = mix(rx_i, rx_q, rx_valid, combined_cosine, combined_sine)

        result = {
            "tx_i": tx_i,
            "tx_q": tx_q,
            "tx_valid": rx_valid.copy(),
            "combined_cosine": combined_cosine,
            "combined_sine": combined_sine,
            "real": real,
            "imaginary": imaginary,
            "estimate_valid": estimate_valid,
            "frequency": frequency,
            "coarse": coarse,
            "early": early,
            "starts": starts,
            "chirps": chirps,
            "profiles": ramps["profiles"],
            "buffers": ramps["buffers"],
            "status": ramps["status"],
            "warnings": warnings,
        }
        result.update(oscillators)
        return result

    # REGISTERS AND TABLE WRITES

    def _register_timeline(self, events, count):
        """Per-sample values of every register field."""
        timeline = {name: np.full(count + 1, value, dtype=np.int64) for name, value in self.config.items()}
        for index, kind, *arguments in events:
            if kind == "enable":
                name, value = "target_enable", arguments[0]
            elif kind == "config":
                name, value = arguments
            else:
                continue
            self._check_register(name, value)
            timeline[name][max(index, 0):] = value
        return timeline

    # RAMP DETECTION

    def _detect(self, estimate_valid, coarse, timeline, count):
        coarse_last = np.concatenate(([0], coarse[:-1]))
        valid_last = np.concatenate(([False], estimate_valid[:-1]))
        fall = signed(coarse_last - coarse, 9)
        candidates = np.flatnonzero(estimate_valid & valid_last & (fall > timeline["detect_threshold"][:count]))
        starts = []
        for sample in candidates:
            dwell = DWELL_LIMIT if not starts else min(sample - starts[-1], DWELL_LIMIT)
            if dwell >= timeline["min_dwell"][sample]:
                starts.append(int(sample))
        return starts

    # SLOPE FIT AND PROFILE

    def _track(self, starts, frequency, estimate_valid, timeline, count, warnings):
        """Fit every ramp, fill the back buffers, and swap them at each start."""
        buffers = [ProfileBuffer(), ProfileBuffer()]
        front_select = 0
        profiles = []
        fit_dropped = 0
        for ramp, start in enumerate(starts):
            front_select ^= 1
            front = buffers[front_select]
            back = buffers[front_select ^ 1]
            back.valid[:] = False
            shift = int(timeline["segment_shift"][start])
            smoothing = int(timeline["smooth_shift"][start])
            length = 1 << shift
            end = starts[ramp + 1] if ramp + 1 < len(starts) else count
            complete = (end - start - 1) // length
            if ramp + 1 < len(starts) and end - start < length + 64:
                warnings.append(f"ramp {ramp} at {start} is {end - start} samples, shorter than 2^k + 64")
            # The last fit of a ramp of 2N + 1 to 2N + 10 samples is F[1] of the next, which a
            # ramp with k = 5 reads before the tracker writes it.
            if ramp + 1 < len(starts) and 2 * length < end - start <= 2 * length + 10 \
                    and int(timeline["segment_shift"][end]) == 5:
                warnings.append(f"ramp {ramp} at {start} is {end - start} samples, within 2N + 10, "
                                f"and the next ramp has k = 5")
            # Each fit window starts one sample after its segment, so no fit holds the start
            # sample's estimate, which usually spans the radar's reset.
            # The last fit of a ramp can land after the next start. It still uses this ramp's
            # front buffer as it stood before that swap cleared its valid bits.
            fits = {}
            for segment in range(min(complete, SEGMENTS)):
                first = start + segment * length + 1
                usable = segment < front.count and front.valid[segment]
                old = int(front.slopes[segment])
                if estimate_valid[first:first + length].all():
                    slope = fit_slope(frequency[first:first + length], shift)
                    fits[segment] = slope
                    back.slopes[segment] = smooth(old, slope, smoothing) if usable else slope
                    back.valid[segment] = True
                else:
                    fits[segment] = None
                    fit_dropped = min(fit_dropped + 1, 0xFFFF)
                    if usable:
                        back.slopes[segment] = old
                        back.valid[segment] = True
            if ramp + 1 < len(starts):
                back.count = min(complete, SEGMENTS)
            profile = back.snapshot(front_select ^ 1)
            profile.update({"start": start, "shift": shift, "smooth": smoothing, "complete": complete, "fits": fits})
            profiles.append(profile)

        period = starts[-1] - starts[-2] if len(starts) > 1 else 0
        status = {
            "chirp_index": (len(starts) - 1) & 0xFF,
            "front_count": buffers[front_select].count,
            "front_select": front_select,
            "ramp_seen": int(bool(starts)),
            "ramp_period": min(period, (1 << 24) - 1),
            "ramp_count": len(starts) & PHASE_MASK,
            "fit_dropped": fit_dropped,
        }
        return {"profiles": profiles, "buffers": [buffer.snapshot(select) for select, buffer in enumerate(buffers)], "status": status}

    # SEQUENCER, ENTRIES AND ENABLES

    def _chirp_plan(self, starts, ramps, events, count, warnings, late=False):
        """One dict per chirp.

        Keys: chirp, start (n0), first_sample (s0), end_sample (the next s0), chirp_index,
        enable and entries (doppler, delay, rcs) per target, front (the profile it plays, None
        for the first chirp) and schedule, a list of (accumulator sample, slope) for the first
        segment and each boundary. run() adds fraction (f, Q1.8) and fraction_slope (P).
        """
        switch = self.latency["SWITCH_LATENCY"]
        arrival = self.latency["TOP_SWITCH_LATENCY"]
        writes = [event for event in events if event[1] == "entry"]
        enables = self._config_changes(events, "target_enable")
        segment_changes = self._config_changes(events, "segment_shift") + self._config_changes(events, "smooth_shift")
        pending = 0
        chirps = []
        for chirp, start in enumerate(starts):
            taken = start + arrival
            last = taken - FREE_ORDER_WINDOW if late else taken
            while pending < len(writes) and writes[pending][0] <= last:
                index, _, target, entry, doppler, delay, rcs = writes[pending]
                self.load_entry(target, entry, doppler, delay, rcs)
                pending += 1
            self._warn_near(writes, taken, f"table write near chirp {chirp} start", warnings)
            self._warn_near(enables, taken, f"TARGET_ENABLE write near chirp {chirp} start", warnings)
            self._warn_near(segment_changes, start, f"SEGMENT write near ramp {chirp} start", warnings)

            entry_index = chirp & 0xFF
            enable = self._value_at(enables, taken, self.config["target_enable"])
            front = ramps["profiles"][chirp - 1] if chirp > 0 else None
            length = 1 << ramps["profiles"][chirp]["shift"]
            first_sample = start + switch
            end_sample = (starts[chirp + 1] if chirp + 1 < len(starts) else count) + switch
            first_slope = int(front["slopes"][0]) if front is not None and front["valid"][0] else 0
            schedule = [(first_sample, first_slope)]
            if front is not None:
                for segment in range(1, min(front["count"], SEGMENTS)):
                    boundary = first_sample + segment * length
                    if boundary >= end_sample:
                        break
                    slope = int(front["slopes"][segment]) if front["valid"][segment] else 0
                    schedule.append((boundary, slope))
            chirps.append({
                "chirp": chirp,
                "start": start,
                "first_sample": first_sample,
                "end_sample": end_sample,
                "chirp_index": entry_index,
                "enable": [bool(enable >> target & 1) for target in range(self.targets)],
                "entries": [self.entry(target, entry_index) for target in range(self.targets)],
                "schedule": schedule,
                "front": front,
            })
        for index, _, target, entry, doppler, delay, rcs in writes[pending:]:
            self.load_entry(target, entry, doppler, delay, rcs)
        return chirps

    @staticmethod
    def _config_changes(events, name):
        changes = []
        for index, kind, *arguments in events:
            if kind == "enable" and name == "target_enable":
                changes.append((index, kind, arguments[0]))
            elif kind == "config" and arguments[0] == name:
                changes.append((index, kind, arguments[1]))
        return changes

    @staticmethod
    def _value_at(changes, cycle, initial):
        value = initial
        for index, _, new_value in changes:
            if index > cycle:
                break
            value = new_value
        return value

    @staticmethod
    def _warn_near(changes, cycle, text, warnings):
        for change in changes:
            if cycle - FREE_ORDER_WINDOW < change[0] <= cycle:
                warnings.append(f"{text} (write at {change[0]}, taken at {cycle})")

    # OSCILLATORS AND SUMS

    def _oscillate(self, chirps, count):
        targets = self.targets
        phase = np.zeros((targets, count), dtype=np.int64)
        dphase = np.zeros((targets, count), dtype=np.int64)
        active = np.zeros((targets, count), dtype=bool)
        rcs = np.zeros((targets, count), dtype=np.int64)
        for target in range(targets):
            running = False
            doppler_phase = 0
            for plan in chirps:
                first = plan["first_sample"]
                end = plan["end_sample"]
                if not plan["enable"][target]:
                    running = False
                    continue
                doppler, delay, amplitude = plan["entries"][target]
                if not running:
                    doppler_phase = 0
                running = True
                if first >= count:
                    continue
                stop = min(end, count)
                span = stop - first
                boundaries = np.array([sample - first for sample, _ in plan["schedule"]], dtype=np.int64)
                values = np.array([increment(slope, delay, doppler) for _, slope in plan["schedule"]], dtype=np.int64)
                steps = np.arange(span, dtype=np.int64)
                increments = values[np.searchsorted(boundaries, steps, side="right") - 1]
                dphase[target, first:stop] = (doppler_phase + steps * doppler) & PHASE_MASK
                phase[target, first:stop] = (doppler_phase + np.concatenate(([0], np.cumsum(increments[:-1])))) & PHASE_MASK
                offset_sample = first + self.latency["FRACTION_LATENCY"]
                if offset_sample < stop:
                    offset = increment(plan["fraction_slope"], delay, 0)
                    phase[target, offset_sample:stop] = (phase[target, offset_sample:stop] + offset) & PHASE_MASK
                active[target, first:stop] = True
                rcs[target, first:stop] = amplitude
                doppler_phase = (doppler_phase + (end - first) * doppler) & PHASE_MASK

        sine, cosine = sine_cosine(phase, self.table)
        scaled_cosine = np.where(active, round_shift(cosine * rcs, 12), 0)
        scaled_sine = np.where(active, round_shift(sine * rcs, 12), 0)
        grouped = (self.partitions, self.targets_per_partition, count)
        return {
            "phase": np.where(active, phase, 0),
            "dphase": np.where(active, dphase, 0),
            "active": active,
            "scaled_cosine": scaled_cosine,
            "scaled_sine": scaled_sine,
            "partition_cosine": scaled_cosine.reshape(grouped).sum(axis=1),
            "partition_sine": scaled_sine.reshape(grouped).sum(axis=1),
        }
