import math

import numpy as np

SUBCARRIERS = 3840
PAIRS = 1920
HALF_TAPS = 16
TAPS = 32
PHASES = 64
ANGLES = 4096
TAG_MODULUS = 16
TIME_MODULUS = 1 << 20
BODY = 4096
SLOTS = 3
QUEUE_DEPTH = 4
WAIT_FOR_B_CYCLES = 8192
CAPTURE_TIMEOUT_CYCLES = 65536

TYPE_PAIR = 0
TYPE_HEADER = 1
TYPE_CONFIG = 2
TYPE_RESERVED = 3

ADDRESS_KERNEL_END = 0x0800
ADDRESS_CONTROL = 0x0800
ADDRESS_ZERO_BIN = 0x0801
ADDRESS_LMS_STEP = 0x0810
STEP_REGISTERS = 8
GROUPS = 60

CONTROL_RESET = 0x3
ZERO_BIN_RESET = 1920
LMS_STEP_RESET = 0x44444444
STEP_HOLD = 15

FLAG_UNCANCELLED = 1
FLAG_ADAPTED = 2


class ScenarioError(Exception):
    """The scenario asked for an outcome that the specification leaves to timing."""


# arithmetic

def rnd(value, shift):
    half = 1 << (shift - 1)
    if isinstance(value, np.ndarray):
        return np.where(value >= 0, (value + half) >> shift, -((-value + half) >> shift))
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def sat16(value):
    if isinstance(value, np.ndarray):
        return np.clip(value, -32768, 32767)
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def complex_product(a, b):
    """Full product of complex codes held as [..., 0] = I and [..., 1] = Q."""
    real = a[..., 0] * b[..., 0] - a[..., 1] * b[..., 1]
    imag = a[..., 0] * b[..., 1] + a[..., 1] * b[..., 0]
    return np.stack([real, imag], axis=-1)


def rnd_sat16(value, shift):
    return sat16(rnd(value, shift))


# twiddle

def twiddle_tables():
    coarse_cos = [round(16384 * math.cos(2 * math.pi * h / 64)) for h in range(64)]
    coarse_sin = [round(16384 * math.sin(2 * math.pi * h / 64)) for h in range(64)]
    fine_cos = [round(16384 * math.cos(2 * math.pi * l / 4096)) for l in range(64)]
    fine_sin = [round(16384 * math.sin(2 * math.pi * l / 4096)) for l in range(64)]
    return tuple(np.array(table, dtype=np.int64) for table in (coarse_cos, coarse_sin, fine_cos, fine_sin))


COARSE_COS, COARSE_SIN, FINE_COS, FINE_SIN = twiddle_tables()


def twiddle(phi):
    phi = np.asarray(phi, dtype=np.int64)
    high = phi >> 6
    low = phi & 63
    real = rnd(COARSE_COS[high] * FINE_COS[low] - COARSE_SIN[high] * FINE_SIN[low], 14)
    imag = rnd(COARSE_COS[high] * FINE_SIN[low] + COARSE_SIN[high] * FINE_COS[low], 14)
    return np.stack([np.asarray(real), np.asarray(imag)], axis=-1)


# estimate and residual

def phase_of(tau):
    return (tau >> 6) & 63 if tau > 0 else 0


def echo_product(h, x):
    return rnd_sat16(complex_product(h, x), 11)


def rotated_product(h, x, tau, n0):
    offset = np.arange(SUBCARRIERS, dtype=np.int64) - n0
    phi = (offset * tau) % ANGLES
    return rnd_sat16(complex_product(echo_product(h, x), twiddle(phi)), 14)


def project(taps, products):
    padded = np.zeros((SUBCARRIERS + HALF_TAPS, 2), dtype=np.int64)
    padded[8:8 + SUBCARRIERS] = products
    total = np.zeros((SUBCARRIERS, 2), dtype=np.int64)
    for j in range(HALF_TAPS):
        total += complex_product(taps[j], padded[j:j + SUBCARRIERS])
    return total


def estimate(h, x_a, x_b, tau, cp_b, n0, kernel):
    """est[k] for k = 0..3839 at scale 2^25, shape (3840, 2)."""
    taps = kernel[phase_of(tau)]
    total = project(taps[:HALF_TAPS], rotated_product(h, x_a, tau, n0))
    if tau > 0:
        total += project(taps[HALF_TAPS:], rotated_product(h, x_b, tau - cp_b, n0))
    return total


def residual(y, est):
    return rnd_sat16((y << 10) - est, 10)


def lms_delta(r, x, step):
    real = rnd(r[..., 0] * x[..., 0] + r[..., 1] * x[..., 1], 11 + step)
    imag = rnd(r[..., 1] * x[..., 0] - r[..., 0] * x[..., 1], 11 + step)
    return np.stack([np.asarray(real), np.asarray(imag)], axis=-1)


def lms_update(h, r, x, step):
    return sat16(h + lms_delta(r, x, step))


# descriptors

def time_difference(later, earlier):
    return (later - earlier) % TIME_MODULUS


def tag_behind(tag, other):
    """How far other lies behind tag, 0 to 15."""
    return (tag - other) % TAG_MODULUS


def discarded_at_first(u, tag):
    return 1 <= tag_behind(u, tag) <= 8


def window_offset(kept, upstream_time):
    """Symbol a for a window start: index into kept (oldest first) and tau, or None."""
    for index in range(len(kept) - 1, -1, -1):
        event = kept[index]
        distance = time_difference(upstream_time, event["time"])
        if distance < event["cp"] + BODY:
            return index, distance - event["cp"]
    return None


def normal_descriptor(u, a, tau, b=None):
    return {"u": u, "normal": True, "a": a["tag"], "tau": tau,
            "cp_b": b["cp"] if b else 0, "p": phase_of(tau)}


def pass_descriptor(u):
    return {"u": u, "normal": False}


# packing

def unpack_pair(data):
    return [[signed(data, 12), signed(data >> 12, 12)], [signed(data >> 24, 12), signed(data >> 36, 12)]]


def pack_pair(x_even, x_odd):
    fields = (x_even[0], x_even[1], x_odd[0], x_odd[1])
    return sum((int(value) & 0xFFF) << (12 * index) for index, value in enumerate(fields))


def unpack_iq16(word):
    return [signed(word, 16), signed(word >> 16, 16)]


def pack_iq16(value):
    return (int(value[0]) & 0xFFFF) | ((int(value[1]) & 0xFFFF) << 16)


def pack_tap(tap):
    return (int(tap[0]) & 0xFFF) | ((int(tap[1]) & 0xFFF) << 12)


def config_data(address, data):
    return ((address & 0xFFFF) << 32) | (data & 0xFFFFFFFF)


def header_data(tag, sounding):
    return (tag & 15) | (int(sounding) << 4)


# the block

class SampleSide:
    def __init__(self, core):
        self.core = core
        self.reset()

    def reset(self):
        self.kept = []
        self.previous_tag = None
        self.waiting = None

    def advance(self, cycle):
        if self.waiting and cycle - self.waiting["cycle"] > WAIT_FOR_B_CYCLES:
            self.core.receive(pass_descriptor(self.waiting["u"]))
            self.waiting = None

    def downstream(self, tag, cp, time, cycle):
        self.advance(cycle)
        event = {"tag": tag, "cp": cp, "time": time}
        if self.waiting:
            waiting = self.waiting
            self.waiting = None
            self.core.receive(self.pair(waiting["u"], waiting["a"], waiting["tau"], event))
        self.kept = (self.kept + [event])[-2:]

    def upstream(self, u, time, cycle):
        self.advance(cycle)

        # a duplicate is ignored outright, so it also leaves a wait for b running
        if u == self.previous_tag:
            return
        self.previous_tag = u

        if self.waiting:
            self.core.receive(pass_descriptor(self.waiting["u"]))
            self.waiting = None

        found = window_offset(self.kept, time)
        if found is None:
            self.core.receive(pass_descriptor(u))
            return
        index, tau = found
        a = self.kept[index]
        if tau <= 0:
            self.core.receive(normal_descriptor(u, a, tau))
        elif index + 1 < len(self.kept):
            self.core.receive(self.pair(u, a, tau, self.kept[index + 1]))
        else:
            self.waiting = {"u": u, "a": a, "tau": tau, "cycle": cycle}

    @staticmethod
    def pair(u, a, tau, b):
        if b["tag"] != (a["tag"] + 1) % TAG_MODULUS:
            return pass_descriptor(u)
        return normal_descriptor(u, a, tau, b)


class Core:
    def __init__(self):
        rng = np.random.default_rng(0)
        # the kernel table is not reset, so start from junk to catch a scenario that forgets it
        self.kernel = rng.integers(-2048, 2048, size=(PHASES, TAPS, 2), dtype=np.int64)
        self.reset()

    def reset(self):
        self.control = CONTROL_RESET
        self.zero_bin = ZERO_BIN_RESET
        self.steps = [LMS_STEP_RESET] * STEP_REGISTERS
        self.h = np.zeros((SUBCARRIERS, 2), dtype=np.int64)
        self.slots = [None] * SLOTS
        self.age = 0
        self.capture = None
        self.pairs = 0
        self.queue = []
        self.lost = []
        self.taken = []
        self.symbol = None
        self.latency_exempt = False

    # registers

    def step(self, k):
        group = k >> 6
        return (self.steps[group >> 3] >> (4 * (group & 7))) & 15

    def holds(self, k):
        return self.step(k) == STEP_HOLD

    def write(self, address, data):
        if address < ADDRESS_KERNEL_END:
            self.kernel[address >> 5, address & 31] = [signed(data, 12), signed(data >> 12, 12)]
        elif address == ADDRESS_CONTROL:
            self.control = data & 3
        elif address == ADDRESS_ZERO_BIN:
            self.zero_bin = data & 0xFFF
        elif ADDRESS_LMS_STEP <= address < ADDRESS_LMS_STEP + STEP_REGISTERS:
            self.steps[address - ADDRESS_LMS_STEP] = data & 0xFFFFFFFF

    # transmit stream

    def transmit(self, beat_type, data):
        if beat_type == TYPE_PAIR:
            self.pair_beat(data)
        elif beat_type == TYPE_HEADER:
            self.header(data & 15, (data >> 4) & 1)
        elif beat_type == TYPE_CONFIG:
            self.write((data >> 32) & 0xFFFF, data & 0xFFFFFFFF)

    def held(self, index):
        return any(index in descriptor.get("slots", ()) for descriptor in self.taken)

    def header(self, tag, sounding):
        if self.capture is not None:
            self.slots[self.capture] = None
            self.capture = None

        index = self.free_slot()
        if index is None:
            self.capture_timeout()
            index = self.free_slot()

        self.age += 1
        self.slots[index] = {"tag": tag, "sounding": sounding, "complete": False, "age": self.age,
                             "x": np.zeros((SUBCARRIERS, 2), dtype=np.int64)}
        self.capture = index
        self.pairs = 0

    def free_slot(self):
        empty = [index for index, slot in enumerate(self.slots) if slot is None]
        if empty:
            return empty[0]
        free = [index for index in range(SLOTS) if not self.held(index)]
        if not free:
            return None
        return min(free, key=lambda index: self.slots[index]["age"])

    def pair_beat(self, data):
        if self.capture is None:
            return
        slot = self.slots[self.capture]
        slot["x"][2 * self.pairs:2 * self.pairs + 2] = unpack_pair(data)
        self.pairs += 1
        if self.pairs == PAIRS:
            slot["complete"] = True
            self.capture = None

    def capture_timeout(self):
        for descriptor in self.taken:
            descriptor.pop("slots", None)
        self.taken = []
        if self.symbol:
            self.symbol["cancelled"] = False
            self.symbol["descriptor"] = None

    def find(self, tag):
        candidates = [index for index, slot in enumerate(self.slots) if slot and slot["tag"] == tag]
        if not candidates:
            return None
        index = max(candidates, key=lambda index: self.slots[index]["age"])
        if not self.slots[index]["complete"]:
            raise ScenarioError(f"descriptor for symbol {tag} would wait on its capture")
        return index

    # descriptors

    def receive(self, descriptor):
        if len(self.queue) >= QUEUE_DEPTH:
            self.lost.append(descriptor)
            return
        self.queue.append(descriptor)

    def take_up(self):
        descriptor = self.queue.pop(0)
        if descriptor["normal"]:
            a = self.find(descriptor["a"])
            b = self.find((descriptor["a"] + 1) % TAG_MODULUS) if descriptor["tau"] > 0 else a
            if a is not None and b is not None:
                descriptor["slots"] = (a, b)
        self.taken.append(descriptor)
        return descriptor

    def release(self, descriptor):
        if descriptor in self.taken:
            self.taken.remove(descriptor)
        descriptor.pop("slots", None)

    # upstream and residual streams

    def start_symbol(self, u):
        # the estimate of subcarrier 0 cannot be made before this beat is accepted when the beat
        # ends a cancelled symbol early or discards a descriptor that the core has taken up
        previous = self.symbol
        self.latency_exempt = bool(previous and previous["cancelled"] and previous["k"] < SUBCARRIERS)
        if previous and previous["descriptor"]:
            self.release(previous["descriptor"])

        for descriptor in list(self.taken):
            if discarded_at_first(u, descriptor["u"]):
                self.latency_exempt = True
                self.release(descriptor)
        self.queue = [descriptor for descriptor in self.queue if not discarded_at_first(u, descriptor["u"])]

        descriptor = next((d for d in self.taken if d["u"] == u), None)
        while descriptor is None and any(d["u"] == u for d in self.queue):
            taken = self.take_up()
            if taken["u"] == u:
                descriptor = taken

        # from release 1.5 LMS_EN is read once for the symbol, with its first subcarrier, as CANCEL_EN is
        cancelled = bool(self.control & 1) and descriptor is not None and "slots" in descriptor
        self.symbol = {"u": u, "k": 0, "descriptor": descriptor, "cancelled": cancelled, "sounding": False,
                       "lms_en": bool(self.control & 2)}
        if not cancelled:
            return

        slot_a, slot_b = (self.slots[index] for index in descriptor["slots"])
        tau = descriptor["tau"]
        self.symbol["x"] = slot_a["x"]
        self.symbol["est"] = estimate(self.h, slot_a["x"], slot_b["x"], tau, descriptor["cp_b"],
                                      self.zero_bin, self.kernel)
        self.symbol["sounding"] = tau == 0 and bool(slot_a["sounding"])

    def upstream(self, first, tag, y):
        """One accepted beat; returns the residual (I, Q) and res_flags."""
        self.latency_exempt = False
        if first:
            self.start_symbol(tag)
        symbol = self.symbol
        if symbol is None or symbol["k"] >= SUBCARRIERS:
            return list(y), FLAG_UNCANCELLED

        k = symbol["k"]
        symbol["k"] += 1
        if symbol["k"] == SUBCARRIERS and symbol["descriptor"]:
            self.release(symbol["descriptor"])
            symbol["descriptor"] = None

        if not symbol["cancelled"]:
            return list(y), FLAG_UNCANCELLED

        r = residual(np.array(y, dtype=np.int64), symbol["est"][k])
        flags = 0
        if symbol["sounding"] and symbol["lms_en"] and not self.holds(k):
            self.h[k] = lms_update(self.h[k], r, symbol["x"][k], self.step(k))
            flags |= FLAG_ADAPTED
        return [int(r[0]), int(r[1])], flags


class CelleModel:
    """The block seen at its ports, driven in the order in which things take effect."""

    def __init__(self):
        self.core = Core()
        self.sample = SampleSide(self.core)

    def transmit(self, beat_type, data):
        self.core.transmit(beat_type, data)

    def timestamp(self, kind, tag, cp, time, cycle):
        if kind == 0:
            self.sample.downstream(tag, cp, time, cycle)
        else:
            self.sample.upstream(tag, time, cycle)

    def advance(self, cycle):
        self.sample.advance(cycle)

    def take_up(self):
        return self.core.take_up()

    def upstream(self, first, tag, y):
        return self.core.upstream(first, tag, y)

    def core_reset(self):
        self.core.reset()

    def smp_reset(self):
        self.sample.reset()
        self.core.queue = []
