from model.ops import Const, Divide, Field, Hit, Kernel, Mac, Param, Sqrt, Term, Value

# NUMBER FORMATS
# Covariance element (i, j) has f = e_i + e_j and Jacobian element (i, j) has
# f = e_i - e_j + JACOBIAN_BASE, so every product J * C lands on one binary
# point whatever the summation index.
EXPONENT = {"x": 8, "y": 8, "tx": 17, "ty": 17, "qop": 14}
JACOBIAN_BASE = 21
GAIN_FORMATS = {"x": 22, "y": 22, "tx": 30, "ty": 30, "qop": 27}
STATE = ["x", "y", "tx", "ty", "qop"]
SLOPES = ["tx", "ty", "qop"]
POSITIONS = ["x", "y"]

KAPPA = 0.299792458e-3
INITIAL_SIGMA = {"x": 1.0, "y": 1.0, "tx": 0.01, "ty": 0.01, "qop": 0.1}

# plane parameter bus codes; code 7 carries Z_REFERENCE for the seed kernel
PARAM_CODES = {"step": 0, "half": 1, "sixth": 2, "variance": 3, "z": 4,
               "axis": 5, "other": 6, "reference": 7}
PARAM_FORMATS = {
    "step": 10,
    "half": 10,
    "sixth": 10,
    "variance": EXPONENT["x"] * 2,
    "z": 10,
    "axis": 20,
    "other": 20,
    "reference": 10,
}
HIT_FORMAT = 10


def covariance_name(i, j):
    i, j = sorted((i, j), key=STATE.index)
    return f"c_{i}_{j}"


def jacobian_name(i, j):
    return f"j_{i}_{j}"


def covariance_format(i, j):
    return EXPONENT[i] + EXPONENT[j]


def jacobian_format(i, j):
    return EXPONENT[i] - EXPONENT[j] + JACOBIAN_BASE


FORMATS = {
    # state and geometry
    "x": 10, "y": 10, "tx": 20, "ty": 20, "qop": 20,
    "track_z": 10, "z_middle": 10,
    # slope normalization
    "inverse_norm": 22,
    "slope_square": 20, "numerator": 20, "denominator": 20,
    # results
    "result_x": 10, "result_y": 10, "result_tx": 20, "result_ty": 20, "result_qop": 20,
    "chi2": 14,
    # step, stage 1 only
    "kappa_norm": 33, "correction": 22, "correction_first": 22, "inverse_first": 22, "inverse_square": 22,
    "slope_ratio_x": 19, "slope_ratio_y": 19,
    "partial_x_x": 19, "partial_x_y": 19, "partial_y_x": 19, "partial_y_y": 19,
    "step_curvature": 22, "step_kappa": 24,
    "half_step_curvature": 12, "half_step_kappa": 15,
    "curvature_slope": 32, "correction_end": 22,
    # plane
    "innovation": 16, "inverse_innovation": 16, "residual": 10, "pull": 12,
    "remainder": 32, "inverse_low": 38,
}
for stage in range(1, 5):
    FORMATS.update({
        f"x{stage}": 10, f"y{stage}": 10, f"tx{stage}": 20, f"ty{stage}": 20,
        f"bx{stage}": 18, f"by{stage}": 18, f"bz{stage}": 18,
        f"slope_norm{stage}": 21, f"norm{stage}": 21, f"inverse{stage}": 22,
        f"curvature{stage}": 31,
        f"cross{stage}": 18, f"force_x{stage}": 19, f"force_y{stage}": 19,
        f"kx{stage}": 30, f"ky{stage}": 30,
    })
for index, i in enumerate(STATE):
    for j in STATE[index:]:
        FORMATS[covariance_name(i, j)] = covariance_format(i, j)
for i in POSITIONS + ["tx", "ty"]:
    for j in SLOPES:
        FORMATS[jacobian_name(i, j)] = jacobian_format(i, j)
for r in POSITIONS:
    for u in SLOPES:
        FORMATS[f"e_{r}_{u}"] = covariance_format(r, u)
for t in ["tx", "ty"]:
    for u in SLOPES:
        FORMATS[f"g_{t}_{u}"] = covariance_format(t, u)
for j in STATE:
    FORMATS[f"projected_{j}"] = covariance_format("x", j)
    FORMATS[f"gain_{j}"] = GAIN_FORMATS[j]
    FORMATS[f"gain_low_{j}"] = covariance_format("x", j) + FORMATS["inverse_innovation"]

# CONSTANTS
CONSTANT_FORMATS = {
    "zero": 0,
    "kappa": 34,
    "three": 20,
    "cov_position": covariance_format("x", "x"),
    "cov_slope": covariance_format("tx", "tx"),
    "cov_momentum": covariance_format("qop", "qop"),
}
CONSTANTS = {
    "zero": 0,
    "kappa": round(KAPPA * 2 ** 34),
    "three": 3 << 20,
    "cov_position": round(INITIAL_SIGMA["x"] ** 2 * 2 ** covariance_format("x", "x")),
    "cov_slope": round(INITIAL_SIGMA["tx"] ** 2 * 2 ** covariance_format("tx", "tx")),
    "cov_momentum": round(INITIAL_SIGMA["qop"] ** 2 * 2 ** covariance_format("qop", "qop")),
}


def unit_constant(power):
    name = f"one{power}"
    if name not in CONSTANTS:
        if not 0 <= power <= 22:
            raise ValueError(f"no unit constant at f = {power}")
        CONSTANTS[name] = 1 << power
        CONSTANT_FORMATS[name] = power
    return name


# OPERAND HELPERS
def operand(item):
    if isinstance(item, str):
        return Value(item)
    return item


def operand_format(item):
    if isinstance(item, Value):
        return FORMATS[item.name]
    if isinstance(item, Const):
        return CONSTANT_FORMATS[item.name]
    if isinstance(item, Param):
        return PARAM_FORMATS[item.name]
    if isinstance(item, Hit):
        return HIT_FORMAT
    raise TypeError(item)


def term(a, b, negate=False, scale=0):
    """Product a * b * 2^scale, added or subtracted."""
    return ("product", operand(a), operand(b), negate, scale)


def unit(a, negate=False, scale=0):
    """Value a * 2^scale, added or subtracted."""
    return ("unit", operand(a), None, negate, scale)


def constant(negate=False, scale=0):
    """Constant 1, 2, 4 ... (2^scale) added or subtracted."""
    return ("one", None, None, negate, scale)


class Builder:
    def __init__(self, name):
        self.kernel = Kernel(name)

    def mac(self, dest, terms, point=None):
        formats = set()
        for kind, a, b, negate, scale in terms:
            if kind == "product":
                formats.add(operand_format(a) + operand_format(b) - scale)
        if point is None:
            if len(formats) != 1:
                raise ValueError(f"{dest}: terms on binary points {sorted(formats)}")
            point = formats.pop()
        elif formats and formats != {point}:
            raise ValueError(f"{dest}: terms on {sorted(formats)}, not {point}")
        ops = []
        for kind, a, b, negate, scale in terms:
            if kind == "product":
                ops.append(Term(a, b, negate))
            elif kind == "unit":
                power = point - operand_format(a) + scale
                ops.append(Term(a, Const(unit_constant(power)), negate))
            else:
                total = point + scale
                first = min(total, 22)
                ops.append(Term(Const(unit_constant(first)), Const(unit_constant(total - first)), negate))
        shift = point - FORMATS[dest]
        if shift < 0:
            raise ValueError(f"{dest}: negative shift")
        self.kernel.ops.append(Mac(dest, ops, shift))

    def zero(self, dest):
        self.kernel.ops.append(Mac(dest, [Term(Const("zero"), Const("zero"))], 0))

    def copy(self, dest, source):
        self.mac(dest, [unit(source)], point=operand_format(operand(source)) + 20)

    def sqrt(self, dest, source, scale):
        self.kernel.ops.append(Sqrt(dest, operand(source), scale))

    def divide(self, dest, a, b, scale):
        self.kernel.ops.append(Divide(dest, operand(a), operand(b), scale))

    def field(self, stage, x, y, z):
        self.kernel.ops.append(Field(f"bx{stage}", f"by{stage}", f"bz{stage}",
                                     operand(x), operand(y), operand(z)))


# SEED
def build_seed():
    seed = Builder("SEED")
    seed.mac("track_z", [unit(Param("reference"))], point=30)

    # first 1/N from the Pade form (4 + u) / (4 + 3u), u = tx^2 + ty^2
    seed.mac("slope_square", [term("tx", "tx"), term("ty", "ty")])
    seed.mac("numerator", [constant(scale=2), unit("slope_square")], point=40)
    seed.mac("denominator", [constant(scale=2), term("slope_square", Const("three"))])
    seed.divide("inverse_norm", "numerator", "denominator", 22)

    # initial covariance
    diagonal = {"x": "cov_position", "y": "cov_position", "tx": "cov_slope",
                "ty": "cov_slope", "qop": "cov_momentum"}
    for index, i in enumerate(STATE):
        for j in STATE[index:]:
            name = covariance_name(i, j)
            if i == j:
                seed.mac(name, [unit(Const(diagonal[i]))], point=FORMATS[name] + 20)
            else:
                seed.zero(name)
    reset_jacobian(seed)
    seed.zero("chi2")
    return seed.kernel


def reset_jacobian(builder):
    for i in POSITIONS + ["tx", "ty"]:
        for j in SLOPES:
            name = jacobian_name(i, j)
            if i == j:
                builder.mac(name, [constant()], point=FORMATS[name] + 20)
            else:
                builder.zero(name)


# STEP
def derivative(step, stage, tx, ty, curvature):
    """Field terms of the equations of motion and the slope derivatives."""
    step.mac(f"cross{stage}", [term(ty, f"bx{stage}"), term(tx, f"by{stage}", negate=True)])
    step.mac(f"force_x{stage}", [term(tx, f"cross{stage}"), term(ty, f"bz{stage}"),
                                  unit(f"by{stage}", negate=True)])
    step.mac(f"force_y{stage}", [term(ty, f"cross{stage}"), unit(f"bx{stage}"),
                                  term(tx, f"bz{stage}", negate=True)])
    step.mac(f"kx{stage}", [term(curvature, f"force_x{stage}")])
    step.mac(f"ky{stage}", [term(curvature, f"force_y{stage}")])


def build_step():
    step = Builder("STEP")

    # stage 1: root from the divider, 1/N by one Newton step from the carried value
    step.mac("slope_norm1", [constant(), term("tx", "tx"), term("ty", "ty")])
    step.sqrt("norm1", "slope_norm1", 21)
    step.mac("correction_first", [constant(scale=1), term("norm1", "inverse_norm", negate=True)])
    step.mac("inverse_first", [term("inverse_norm", "correction_first")])
    step.mac("correction", [constant(scale=1), term("norm1", "inverse_first", negate=True)])
    step.mac("inverse1", [term("inverse_first", "correction")])
    step.field(1, "x", "y", "track_z")
    step.mac("z_middle", [unit("track_z"), unit(Param("half"))], point=30)
    step.mac("track_z", [unit("track_z"), unit(Param("step"))], point=30)
    step.mac("kappa_norm", [term(Const("kappa"), "norm1")])
    step.mac("curvature1", [term("qop", "kappa_norm")])
    derivative(step, 1, "tx", "ty", "curvature1")

    # step Jacobian from the partial derivatives at the step start
    step.mac("inverse_square", [term("inverse1", "inverse1")])
    step.mac("slope_ratio_x", [term("tx", "inverse_square")])
    step.mac("slope_ratio_y", [term("ty", "inverse_square")])
    step.mac("partial_x_x", [term("slope_ratio_x", "force_x1"), unit("cross1"),
                             term("tx", "by1", negate=True)])
    step.mac("partial_x_y", [term("slope_ratio_y", "force_x1"), term("tx", "bx1"), unit("bz1")])
    step.mac("partial_y_x", [term("slope_ratio_x", "force_y1"), term("ty", "by1", negate=True),
                             unit("bz1", negate=True)])
    step.mac("partial_y_y", [term("slope_ratio_y", "force_y1"), unit("cross1"), term("ty", "bx1")])
    step.mac("step_curvature", [term(Param("step"), "curvature1")])
    step.mac("step_kappa", [term(Param("step"), "kappa_norm")])
    step.mac("half_step_curvature", [term(Param("half"), "step_curvature")])
    step.mac("half_step_kappa", [term(Param("half"), "step_kappa")])
    partial = {("x", "tx"): "partial_x_x", ("x", "ty"): "partial_x_y",
               ("y", "tx"): "partial_y_x", ("y", "ty"): "partial_y_y"}
    force = {"x": "force_x1", "y": "force_y1"}
    for row, slope in (("x", "tx"), ("y", "ty")):
        for column in SLOPES:
            if column == "qop":
                scale, factor = "half_step_kappa", force[row]
            else:
                scale, factor = "half_step_curvature", partial[(row, column)]
            name = jacobian_name(row, column)
            step.mac(name, [unit(name), term(Param("step"), jacobian_name(slope, column)),
                            term(scale, factor)])
    for row, slope in (("x", "tx"), ("y", "ty")):
        for column in SLOPES:
            if column == "qop":
                scale, factor = "step_kappa", force[row]
            else:
                scale, factor = "step_curvature", partial[(row, column)]
            name = jacobian_name(slope, column)
            step.mac(name, [unit(name), term(scale, factor)])

    # stages 2 to 4: N by one Heron step from stage 1, folded into the curvature
    step.mac("curvature_slope", [term("curvature1", "inverse_square", scale=-1)])
    plan = [(2, "half", 1, "x", "y", "tx", "ty", "z_middle"),
            (3, "half", 2, "x2", "y2", "tx2", "ty2", "z_middle"),
            (4, "step", 3, "x3", "y3", "tx3", "ty3", "track_z")]
    for stage, length, previous, _, _, slope_x, slope_y, z in plan:
        step.mac(f"tx{stage}", [unit("tx"), term(Param(length), f"kx{previous}")])
        step.mac(f"ty{stage}", [unit("ty"), term(Param(length), f"ky{previous}")])
        position_x = "tx" if previous == 1 else f"tx{previous}"
        position_y = "ty" if previous == 1 else f"ty{previous}"
        step.mac(f"x{stage}", [unit("x"), term(Param(length), position_x)])
        step.mac(f"y{stage}", [unit("y"), term(Param(length), position_y)])
        step.field(stage, f"x{stage}", f"y{stage}", z)
        step.mac(f"slope_norm{stage}", [constant(), term(f"tx{stage}", f"tx{stage}"),
                                         term(f"ty{stage}", f"ty{stage}")])
        step.mac(f"curvature{stage}", [unit("curvature1", scale=-1),
                                       term("curvature_slope", f"slope_norm{stage}")])
        derivative(step, stage, f"tx{stage}", f"ty{stage}", f"curvature{stage}")

    # carried 1/N for the next step
    step.mac("correction_end", [constant(), constant(scale=-1),
                                term("slope_norm4", "inverse_square", negate=True, scale=-1)])
    step.mac("inverse_norm", [term("inverse1", "correction_end")])

    # step combination
    for position, slope in (("x", "tx"), ("y", "ty")):
        step.mac(position, [unit(position), term(Param("sixth"), slope),
                            term(Param("sixth"), f"{slope}2"), term(Param("sixth"), f"{slope}2"),
                            term(Param("sixth"), f"{slope}3"), term(Param("sixth"), f"{slope}3"),
                            term(Param("sixth"), f"{slope}4")])
    for slope, derivative_name in (("tx", "kx"), ("ty", "ky")):
        step.mac(slope, [unit(slope), term(Param("sixth"), f"{derivative_name}1"),
                         term(Param("sixth"), f"{derivative_name}2"),
                         term(Param("sixth"), f"{derivative_name}2"),
                         term(Param("sixth"), f"{derivative_name}3"),
                         term(Param("sixth"), f"{derivative_name}3"),
                         term(Param("sixth"), f"{derivative_name}4")])
    return step.kernel


# PLANE
def build_plane():
    plane = Builder("PLANE")
    slopes = ["tx", "ty"]

    # covariance transport C = J C J^T with J = [[I, P], [0, Q]]
    for r in POSITIONS:
        for u in SLOPES:
            plane.mac(f"e_{r}_{u}", [unit(covariance_name(r, u))]
                      + [term(jacobian_name(r, k), covariance_name(k, u)) for k in SLOPES])
    for t in slopes:
        for u in SLOPES:
            plane.mac(f"g_{t}_{u}", [term(jacobian_name(t, k), covariance_name(k, u)) for k in SLOPES])
    for a, b in (("x", "x"), ("x", "y"), ("y", "y")):
        terms = [unit(covariance_name(a, b))]
        terms += [term(jacobian_name(a, k), covariance_name(k, b)) for k in SLOPES]
        terms += [term(jacobian_name(b, k), f"e_{a}_{k}") for k in SLOPES]
        plane.mac(covariance_name(a, b), terms)
    for r in POSITIONS:
        for t in slopes:
            plane.mac(covariance_name(r, t), [term(f"e_{r}_{k}", jacobian_name(t, k)) for k in SLOPES])
    for a, b in (("tx", "tx"), ("tx", "ty"), ("ty", "ty")):
        plane.mac(covariance_name(a, b), [term(f"g_{a}_{k}", jacobian_name(b, k)) for k in SLOPES])
    transported = {covariance_name(r, "qop"): f"e_{r}_qop" for r in POSITIONS}
    transported.update({covariance_name(t, "qop"): f"g_{t}_qop" for t in slopes})

    def current(i, j):
        name = covariance_name(i, j)
        return transported.get(name, name)

    # one-dimensional Kalman update
    for j in STATE:
        plane.mac(f"projected_{j}", [term(Param("other"), current("x", j)),
                                     term(Param("axis"), current("y", j))])
    plane.mac("innovation", [unit(Param("variance")), term(Param("other"), "projected_x"),
                             term(Param("axis"), "projected_y")])
    plane.divide("inverse_innovation", Const(unit_constant(20)), "innovation",
                 FORMATS["inverse_innovation"] + FORMATS["innovation"] - 20)
    plane.mac("residual", [unit(Hit()), term(Param("other"), "x", negate=True),
                           term(Param("axis"), "y", negate=True)])

    # gains with the quotient extended by its remainder
    plane.mac("remainder", [constant(), term("innovation", "inverse_innovation", negate=True)])
    plane.mac("inverse_low", [term("inverse_innovation", "remainder")])
    for j in STATE:
        plane.mac(f"gain_low_{j}", [term(f"projected_{j}", "inverse_low")])
        plane.mac(f"gain_{j}", [term(f"projected_{j}", "inverse_innovation"), unit(f"gain_low_{j}")])
    plane.mac("pull", [term("residual", "inverse_innovation")])
    plane.mac("chi2", [unit("chi2"), term("residual", "pull")])
    for j in STATE:
        plane.mac(j, [unit(j), term(f"gain_{j}", "residual")])
    for index, i in enumerate(STATE):
        for j in STATE[index:]:
            plane.mac(covariance_name(i, j), [unit(current(i, j)),
                                              term(f"gain_{i}", f"projected_{j}", negate=True)])

    reset_jacobian(plane)
    plane.mac("track_z", [unit(Param("z"))], point=30)
    return plane.kernel


# FINAL
def build_final():
    final = Builder("FINAL")
    for name in STATE:
        final.copy(f"result_{name}", name)
    return final.kernel


KERNELS = {
    "SEED": build_seed(),
    "STEP": build_step(),
    "PLANE": build_plane(),
    "FINAL": build_final(),
}

# STORE MAP
# (bank, word, half) with half 0 = lo [23:0], 1 = hi [47:24]
FIXED_WORDS = {
    "x": (0, 0, 0), "y": (0, 0, 1), "tx": (1, 0, 0), "ty": (1, 0, 1), "qop": (0, 1, 0),
    "result_x": (0, 14, 0), "result_y": (0, 14, 1),
    "result_tx": (1, 14, 0), "result_ty": (1, 14, 1),
    "result_qop": (0, 15, 0), "chi2": (0, 15, 1),
}
RESERVED = [(0, 1, 1)]

PERSISTENT = ["track_z", "inverse_norm"]
PERSISTENT += [covariance_name(i, j) for index, i in enumerate(STATE) for j in STATE[index:]]
PERSISTENT += [jacobian_name(i, j) for i in POSITIONS + ["tx", "ty"] for j in SLOPES]

STEP_SCRATCH = ["tx2", "ty2", "tx3", "ty3", "tx4", "ty4",
                "kx1", "ky1", "kx2", "ky2", "kx3", "ky3",
                "inverse1", "curvature1", "curvature_slope",
                "force_x1", "force_y1",
                "partial_x_x", "partial_x_y", "partial_y_x", "partial_y_y",
                "step_curvature", "step_kappa",
                "half_step_curvature", "half_step_kappa", "z_middle", "inverse_square"]
PLANE_SCRATCH = [f"e_{r}_{u}" for r in POSITIONS for u in SLOPES]
PLANE_SCRATCH += [f"g_{t}_{u}" for t in ["tx", "ty"] for u in SLOPES]
PLANE_SCRATCH += [f"projected_{j}" for j in STATE]
PLANE_SCRATCH += [f"gain_{j}" for j in STATE]
PLANE_SCRATCH += ["residual", "innovation", "inverse_innovation", "inverse_low"]


def build_store_map():
    store_map = dict(FIXED_WORDS)
    taken = set(store_map.values()) | set(RESERVED)
    free = [(bank, word, half) for word in range(16) for bank in range(2) for half in range(2)
            if (bank, word, half) not in taken]
    persistent_slots = free[:len(PERSISTENT)]
    for name, slot in zip(PERSISTENT, persistent_slots):
        store_map[name] = slot
    scratch_slots = free[len(PERSISTENT):]
    # result words are free until the final kernel, so scratch may use them
    scratch_slots += [FIXED_WORDS[name] for name in
                      ("result_x", "result_y", "result_tx", "result_ty", "result_qop")]
    for names in (STEP_SCRATCH, PLANE_SCRATCH):
        if len(names) > len(scratch_slots):
            raise ValueError("store map overflow")
        for name, slot in zip(names, scratch_slots):
            store_map[name] = slot
    return store_map


STORE_MAP = build_store_map()

if len(CONSTANTS) > 16:
    raise ValueError("constant table overflow")
FORMATS.update({name: CONSTANT_FORMATS[name] for name in CONSTANTS})
