from model import program
from model.ops import Divide, Field, Mac, Sqrt, Value

CONTEXT_CAPACITY = 64

# section 9 of the specification: words that the load and unload phases use
HARDWARE_WORDS = {
    "x": (0, 0, 0), "y": (0, 0, 1), "tx": (1, 0, 0), "ty": (1, 0, 1), "qop": (0, 1, 0),
    "result_x": (0, 14, 0), "result_y": (0, 14, 1),
    "result_tx": (1, 14, 0), "result_ty": (1, 14, 1),
    "result_qop": (0, 15, 0), "chi2": (0, 15, 1),
}
LOAD_ZERO = (0, 1, 1)
RESULT_NAMES = {"result_x", "result_y", "result_tx", "result_ty", "result_qop"}


def reads_and_writes(kernel):
    """Names read before their first assignment, and all names assigned."""
    assigned, read_first = set(), set()
    for op in kernel.ops:
        if isinstance(op, Mac):
            operands = [item for term in op.terms for item in (term.a, term.b)]
            targets = [op.dest]
        elif isinstance(op, Divide):
            operands, targets = [op.a, op.b], [op.dest]
        elif isinstance(op, Sqrt):
            operands, targets = [op.a], [op.dest]
        elif isinstance(op, Field):
            operands, targets = [op.x, op.y, op.z], [op.dest_x, op.dest_y, op.dest_z]
        for item in operands:
            if isinstance(item, Value) and item.name not in assigned:
                read_first.add(item.name)
        assigned.update(targets)
    return read_first, assigned


def store_map_problems(store_map, kernels):
    problems = []
    for name, location in store_map.items():
        bank, word, half = location
        if bank not in (0, 1) or not 0 <= word < 16 or half not in (0, 1):
            problems.append(f"{name}: no such location {location}")
        if location == LOAD_ZERO:
            problems.append(f"{name}: uses the word that the load phase clears")
    for name, location in HARDWARE_WORDS.items():
        if store_map.get(name) != location:
            problems.append(f"{name}: must be at {location}")
    if len(set(store_map.values())) > CONTEXT_CAPACITY:
        problems.append("more locations than a context holds")

    # values that live across kernels
    persistent = set(HARDWARE_WORDS) - RESULT_NAMES
    for kernel in kernels.values():
        read_first, _ = reads_and_writes(kernel)
        for name in read_first:
            if name not in store_map:
                problems.append(f"{kernel.name}: {name} is read before it is written")
        persistent |= read_first
    for name in persistent:
        sharing = [other for other, location in store_map.items()
                   if location == store_map.get(name) and other != name]
        if sharing:
            problems.append(f"{name} lives across kernels but shares its word with {sharing}")

    # two names of one kernel never share a location
    for kernel in kernels.values():
        read_first, assigned = reads_and_writes(kernel)
        used = sorted(name for name in read_first | assigned if name in store_map)
        seen = {}
        for name in used:
            location = store_map[name]
            if location in seen:
                problems.append(f"{kernel.name}: {name} and {seen[location]} share {location}")
            seen[location] = name
    return problems


def test_store_map_fits_and_keeps_the_fixed_words():
    assert store_map_problems(program.STORE_MAP, program.KERNELS) == []


def test_step_scratch_is_in_the_store():
    for name in program.STEP_SCRATCH + program.PLANE_SCRATCH:
        assert name in program.STORE_MAP


def test_persistent_values_are_mapped():
    for name in program.PERSISTENT:
        assert name in program.STORE_MAP


def test_checker_finds_a_collision():
    broken = dict(program.STORE_MAP)
    broken["c_x_x"] = broken["j_x_tx"]
    problems = store_map_problems(broken, program.KERNELS)
    assert any("c_x_x" in problem for problem in problems)


def test_checker_finds_a_moved_fixed_word():
    broken = dict(program.STORE_MAP)
    broken["qop"] = (1, 1, 0)
    assert any("qop" in problem for problem in store_map_problems(broken, program.KERNELS))


def test_checker_finds_an_unmapped_carried_value():
    broken = dict(program.STORE_MAP)
    del broken["inverse_norm"]
    assert any("inverse_norm" in problem for problem in store_map_problems(broken, program.KERNELS))
