import math

import numpy as np

from model import arith
from model.program import INITIAL_SIGMA, KAPPA

STATE = ["x", "y", "tx", "ty", "qop"]
POINTS = {"x": 10, "y": 10, "tx": 20, "ty": 20, "qop": 20, "chi2": 14}


# FIELD
class MapField:
    """Trilinear interpolation of a field map in doubles."""

    def __init__(self, config, field_words):
        self.origin = [value / 1024.0 for value in config["origin"]]
        self.cell = [2.0 ** (shift - 10) for shift in config["shifts"]]
        self.grid = np.zeros((16, 16, 8, 3))
        for iz in range(8):
            for iy in range(16):
                for ix in range(16):
                    word = field_words[arith.point_index(ix, iy, iz)]
                    self.grid[ix, iy, iz] = np.array(arith.unpack_field_word(word)) / 2.0 ** 18

    def __call__(self, x, y, z):
        corner, weight = [], []
        for axis, position in enumerate((x, y, z)):
            relative = (position - self.origin[axis]) / self.cell[axis]
            limit = arith.GRID_POINTS[axis] - 2
            index = math.floor(relative)
            if index < 0:
                index, fraction = 0, 0.0
            elif index > limit:
                index, fraction = limit, 1.0
            else:
                fraction = relative - index
            corner.append(index)
            weight.append((1.0 - fraction, fraction))
        total = np.zeros(3)
        for dz in range(2):
            for dy in range(2):
                for dx in range(2):
                    w = weight[0][dx] * weight[1][dy] * weight[2][dz]
                    total += w * self.grid[corner[0] + dx, corner[1] + dy, corner[2] + dz]
        return total


def motion(field, z, state):
    """Derivative of (x, y, tx, ty) in z for fixed q/p."""
    x, y, tx, ty, qop = state
    bx, by, bz = field(x, y, z)
    norm = math.sqrt(1.0 + tx * tx + ty * ty)
    curvature = KAPPA * qop * norm
    return np.array([tx, ty,
                     curvature * (tx * ty * bx - (1.0 + tx * tx) * by + ty * bz),
                     curvature * ((1.0 + ty * ty) * bx - tx * ty * by - tx * bz),
                     0.0])


def propagate(field, state, z_from, z_to, step=5.0):
    """Fine RK4 propagation used to make the true trajectory."""
    state = np.array(state, dtype=float)
    count = max(1, int(math.ceil(abs(z_to - z_from) / step)))
    h = (z_to - z_from) / count
    z = z_from
    for _ in range(count):
        k1 = motion(field, z, state)
        k2 = motion(field, z + h / 2, state + h / 2 * k1)
        k3 = motion(field, z + h / 2, state + h / 2 * k2)
        k4 = motion(field, z + h, state + h * k3)
        state = state + h / 6 * (k1 + 2 * k2 + 2 * k3 + k4)
        z += h
    return state


# THE FIT IN DOUBLES
class ReferenceFit:
    """The fit algorithm of the kernels without rounding.

    With exact_roots the slope normalization N and 1/N are exact at every
    stage; otherwise the Pade seed, Newton and Heron refinements are followed.
    """

    def __init__(self, config, field_words, exact_roots=False):
        self.config = config
        self.field = MapField(config, field_words)
        self.exact_roots = exact_roots

    def fit(self, track):
        config = self.config
        state = np.array([track[name] / 2.0 ** POINTS[name] for name in STATE])
        z = config["z_reference"] / 1024.0

        # seed
        u = state[2] ** 2 + state[3] ** 2
        inverse_norm = (4.0 + u) / (4.0 + 3.0 * u)
        covariance = np.diag([INITIAL_SIGMA[name] ** 2 for name in STATE])
        jacobian = np.eye(5)
        chi2 = 0.0

        for plane, entry in enumerate(config["planes"]):
            h = entry["step"] / 1024.0
            half = entry["half"] / 1024.0
            sixth = entry["sixth"] / 1024.0
            for _ in range(entry["steps"]):
                state, jacobian, inverse_norm = self.step(state, jacobian, inverse_norm,
                                                          z, h, half, sixth)
                z += h

            # covariance transport and Kalman update
            covariance = jacobian @ covariance @ jacobian.T
            jacobian = np.eye(5)
            axis = entry["axis"]
            projection = np.zeros(5)
            projection[axis] = 1.0
            variance = entry["variance"] / 2.0 ** 16
            projected = covariance @ projection
            innovation = variance + projection @ projected
            gain = projected / innovation
            residual = track["hits"][plane] / 1024.0 - state[axis]
            state = state + gain * residual
            chi2 += residual * residual / innovation
            covariance = covariance - np.outer(gain, projected)
            z = entry["z"] / 1024.0

        result = dict(zip(STATE, state))
        result["chi2"] = chi2
        return result

    def step(self, state, jacobian, inverse_norm, z, h, half, sixth):
        x, y, tx, ty, qop = state
        slope_norm = 1.0 + tx * tx + ty * ty
        norm = math.sqrt(slope_norm)
        if self.exact_roots:
            inverse = 1.0 / norm
        else:
            inverse = inverse_norm * (2.0 - norm * inverse_norm)
            inverse = inverse * (2.0 - norm * inverse)
        bx, by, bz = self.field(x, y, z)
        cross = ty * bx - tx * by
        force_x = tx * cross + ty * bz - by
        force_y = ty * cross + bx - tx * bz
        kappa_norm = KAPPA * norm
        curvature = qop * kappa_norm
        k = [(curvature * force_x, curvature * force_y)]

        # first-order step Jacobian added to the accumulated one
        inverse_square = inverse * inverse
        ratio_x = tx * inverse_square
        ratio_y = ty * inverse_square
        partial = np.array([
            [ratio_x * force_x + cross - tx * by, ratio_y * force_x + tx * bx + bz],
            [ratio_x * force_y - ty * by - bz, ratio_y * force_y + cross + ty * bx]])
        step_matrix = np.zeros((2, 3))
        step_matrix[:, :2] = h * curvature * partial
        step_matrix[:, 2] = h * kappa_norm * np.array([force_x, force_y])
        updated = jacobian.copy()
        updated[0:2, 2:5] = jacobian[0:2, 2:5] + h * jacobian[2:4, 2:5] + half * step_matrix
        updated[2:4, 2:5] = jacobian[2:4, 2:5] + step_matrix

        # stages 2 to 4
        curvature_slope = 0.5 * curvature * inverse_square
        slopes = [(tx, ty)]
        for length in (half, half, h):
            kx, ky = k[-1]
            sx, sy = slopes[-1]
            stage_tx, stage_ty = tx + length * kx, ty + length * ky
            stage_x, stage_y = x + length * sx, y + length * sy
            stage_z = z + (h if length == h else half)
            stage_norm = 1.0 + stage_tx ** 2 + stage_ty ** 2
            if self.exact_roots:
                stage_curvature = KAPPA * qop * math.sqrt(stage_norm)
            else:
                stage_curvature = 0.5 * curvature + curvature_slope * stage_norm
            bx, by, bz = self.field(stage_x, stage_y, stage_z)
            cross = stage_ty * bx - stage_tx * by
            force_x = stage_tx * cross + stage_ty * bz - by
            force_y = stage_ty * cross + bx - stage_tx * bz
            k.append((stage_curvature * force_x, stage_curvature * force_y))
            slopes.append((stage_tx, stage_ty))
        inverse_next = inverse * (1.5 - 0.5 * stage_norm * inverse_square)

        weights = (1.0, 2.0, 2.0, 1.0)
        new = state.copy()
        new[0] = x + sixth * sum(w * s[0] for w, s in zip(weights, slopes))
        new[1] = y + sixth * sum(w * s[1] for w, s in zip(weights, slopes))
        new[2] = tx + sixth * sum(w * d[0] for w, d in zip(weights, k))
        new[3] = ty + sixth * sum(w * d[1] for w, d in zip(weights, k))
        return new, updated, inverse_next


# TRACK GENERATION
def simulate_track(rng, config, field_words, track_id=0, field=None):
    """Random ordinary track: seed smeared from the truth, hits on the truth."""
    if field is None:
        field = MapField(config, field_words)
    truth = np.array([rng.uniform(-200.0, 200.0), rng.uniform(-200.0, 200.0),
                      rng.uniform(-0.25, 0.25), rng.uniform(-0.25, 0.25),
                      rng.uniform(-1.0, 1.0)])
    z = config["z_reference"] / 1024.0
    hits = []
    state = truth
    for entry in config["planes"]:
        z_plane = entry["z"] / 1024.0
        state = propagate(field, state, z, z_plane)
        z = z_plane
        sigma = math.sqrt(entry["variance"] / 2.0 ** 16)
        hits.append(state[entry["axis"]] + rng.normal(0.0, sigma))
    seed = truth + np.array([rng.normal(0.0, INITIAL_SIGMA[name]) for name in STATE])
    track = {"id": track_id, "truth": truth}
    for name, value in zip(STATE, seed):
        track[name] = round(value * 2 ** POINTS[name])
    track["hits"] = [round(hit * 1024) for hit in hits] + [0] * (8 - len(hits))
    return track
