import math

from model import arith, release
from model.ops import Const, Divide, Field, Hit, Mac, Param, Sqrt, Value
from model.program import CONSTANTS, KERNELS, STORE_MAP

FLAG_SATURATION = 1
FLAG_DIVIDER = 2
FLAG_PARITY = 4
FLAG_OUT_OF_GRID = 8
FLAG_CHI2_CUT = 16

WEIGHT_ONE = 1 << 20


# REFERENCE CONFIGURATION
def fixed(value, point):
    return round(value * (1 << point))


def plane_entry(z, step_mm, steps, axis, sigma_mm):
    return {
        "z": fixed(z, 10),
        "step": fixed(step_mm, 10),
        "half": fixed(step_mm / 2, 10),
        "sixth": fixed(step_mm / 6, 10),
        "variance": fixed(sigma_mm ** 2, 16),
        "steps": steps,
        "axis": axis,
    }


def reference_config(release_name=release.FROZEN):
    """Six planes 300 mm apart, two 150 mm steps each, 0.1 mm hits."""
    axes = [0, 1, 0, 0, 1, 0]
    planes = [plane_entry(500.0 + 300.0 * p, 150.0, 2, axes[p], 0.1) for p in range(6)]
    return {
        "release": release_name,
        "planes": planes,
        "z_reference": fixed(200.0, 10),
        "origin": [fixed(-1920.0, 10), fixed(-1920.0, 10), fixed(0.0, 10)],
        "shifts": [18, 18, 19],
    }


# FIELD MAP
def reference_field(x, y, z):
    """Dipole along -y with fringe fields, in T for mm."""
    centre, length, fringe, peak = 1150.0, 900.0, 200.0, 1.0
    distance = abs(z - centre) - length / 2
    shape = 1.0 / (1.0 + math.exp(distance / fringe))
    slope = -shape * (1.0 - shape) / fringe * math.copysign(1.0, z - centre)
    radial = 1.0 + 2.0e-7 * (x * x - y * y)
    bx = -peak * shape * 4.0e-7 * x * y
    by = -peak * shape * radial
    bz = -peak * slope * y
    return bx, by, bz


def grid_position(config, index, axis):
    cell = 2.0 ** (config["shifts"][axis] - 10)
    return config["origin"][axis] / 1024.0 + index * cell


def build_field_map(config, field=reference_field):
    """2048 bank words indexed by grid point, components rounded to f = 18."""
    words = [0] * 2048
    limit = (1 << 20) - 1
    for iz in range(8):
        for iy in range(16):
            for ix in range(16):
                position = (grid_position(config, ix, 0), grid_position(config, iy, 1),
                            grid_position(config, iz, 2))
                components = [max(-limit - 1, min(limit, fixed(b, 18))) for b in field(*position)]
                words[arith.point_index(ix, iy, iz)] = arith.pack_field_word(*components)
    return words


# KERNEL EXECUTION
class Context:
    def __init__(self, config, field_words, track):
        self.config = config
        self.field_words = field_words
        self.track = track
        self.store = {}
        self.flags = 0
        self.plane = 0
        self.trace = None
        for name in ("x", "y", "tx", "ty", "qop"):
            self.store[STORE_MAP[name]] = track[name]
        self.store[(0, 1, 1)] = 0

    def param(self, name):
        if name == "reference":
            return self.config["z_reference"]
        entry = self.config["planes"][self.plane]
        if name == "axis":
            return WEIGHT_ONE if entry["axis"] else 0
        if name == "other":
            return 0 if entry["axis"] else WEIGHT_ONE
        return entry[name]

    def read(self, item, local):
        if isinstance(item, Value):
            if item.name in local:
                return local[item.name]
            location = STORE_MAP.get(item.name)
            if location is None or location not in self.store:
                raise KeyError(f"{item.name} read before it is written")
            return self.store[location]
        if isinstance(item, Const):
            return CONSTANTS[item.name]
        if isinstance(item, Param):
            return self.param(item.name)
        if isinstance(item, Hit):
            return self.track["hits"][self.plane]
        raise TypeError(item)

    def assign(self, name, value, local):
        local[name] = value
        if name in STORE_MAP:
            self.store[STORE_MAP[name]] = value
        if self.trace is not None:
            self.trace.setdefault(name, []).append(value)

    def run(self, kernel):
        local = {}
        for op in kernel.ops:
            if isinstance(op, Mac):
                terms = [(self.read(t.a, local), self.read(t.b, local), t.negate) for t in op.terms]
                value, saturated = arith.mac(terms, op.shift)
                if saturated:
                    self.flags |= FLAG_SATURATION
                self.assign(op.dest, value, local)
            elif isinstance(op, Divide):
                value, exception, saturated = arith.divide(self.read(op.a, local),
                                                           self.read(op.b, local), op.scale)
                if exception or saturated:
                    self.flags |= FLAG_DIVIDER
                self.assign(op.dest, value, local)
            elif isinstance(op, Sqrt):
                value, exception, saturated = arith.square_root(self.read(op.a, local), op.scale)
                if exception or saturated:
                    self.flags |= FLAG_DIVIDER
                self.assign(op.dest, value, local)
            elif isinstance(op, Field):
                position = [self.read(item, local) for item in (op.x, op.y, op.z)]
                field, parity_error, out_of_grid = arith.interpolate(
                    self.field_words, position, self.config["origin"], self.config["shifts"])
                if parity_error:
                    self.flags |= FLAG_PARITY
                if out_of_grid:
                    self.flags |= FLAG_OUT_OF_GRID
                for name, value in zip((op.dest_x, op.dest_y, op.dest_z), field):
                    self.assign(name, value, local)
            else:
                raise TypeError(op)


def fit_track(config, field_words, track, trace=None):
    """Fit one track with the kernels in batch order and return the result words."""
    context = Context(config, field_words, track)
    context.trace = trace
    context.run(KERNELS["SEED"])
    for plane, entry in enumerate(config["planes"]):
        context.plane = plane
        for _ in range(entry["steps"]):
            context.run(KERNELS["STEP"])
        context.run(KERNELS["PLANE"])
    context.run(KERNELS["FINAL"])
    store = context.store
    flags = context.flags
    if release.chi2_flagged(config, store[STORE_MAP["chi2"]]):
        flags |= FLAG_CHI2_CUT
    return {
        "id": track.get("id", 0),
        "x": store[STORE_MAP["result_x"]],
        "y": store[STORE_MAP["result_y"]],
        "tx": store[STORE_MAP["result_tx"]],
        "ty": store[STORE_MAP["result_ty"]],
        "qop": store[STORE_MAP["result_qop"]],
        "chi2": store[STORE_MAP["chi2"]],
        "flags": flags,
    }
