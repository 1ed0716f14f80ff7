import argparse
import random
import sys
from dataclasses import dataclass, field
from functools import reduce
from operator import xor

from model import gf

N = 256
K = 240
PARITY = N - K
MAX_ERASURES = PARITY
LIST_SIZE = 16


def locator_exponent(position):
    return N - 1 - position


def generator():
    polynomial = [1]
    for root in range(PARITY):
        polynomial = gf.poly_mul(polynomial, [gf.alpha_pow(root), 1])
    return polynomial


GENERATOR = generator()


def encode(data):
    if len(data) != K:
        raise ValueError("a codeword carries %d data symbols" % K)

    # parity register, lowest power first, as the LFSR in the uplink encoder
    parity = [0] * PARITY
    for symbol in data:
        feedback = symbol ^ parity[PARITY - 1]
        for j in range(PARITY - 1, 0, -1):
            parity[j] = parity[j - 1] ^ gf.mul(feedback, GENERATOR[j])
        parity[0] = gf.mul(feedback, GENERATOR[0])

    return list(data) + [parity[j] for j in range(PARITY - 1, -1, -1)]


def corrupt(codeword, rng, errors, erasures, positions=None):
    """Return (received, erasure flags, error positions, erasure positions).

    Errors get a nonzero error value. Erased symbols get a random value,
    which may equal the sent one.
    """
    if positions is None:
        positions = range(N)
    chosen = rng.sample(list(positions), errors + erasures)
    error_positions = sorted(chosen[:errors])
    erasure_positions = sorted(chosen[errors:])

    received = list(codeword)
    flags = [0] * N
    for position in error_positions:
        received[position] ^= rng.randrange(1, gf.SIZE)
    for position in erasure_positions:
        received[position] = rng.randrange(gf.SIZE)
        flags[position] = 1
    return received, flags, error_positions, erasure_positions


# hardware decoder, unit by unit

def syndromes(received):
    """All 16 Horner accumulators S_i <- S_i * alpha^i + r_k, one symbol a cycle."""
    exp = gf.EXP
    log = gf.LOG
    accumulators = [0] * PARITY
    for symbol in received:
        accumulators = [(exp[log[value] + i] if value else 0) ^ symbol for i, value in enumerate(accumulators)]
    return accumulators


def erasure_locator(flags):
    """Gamma(x) = prod (1 + X_k x), one erasure a cycle, lowest power first.

    Multiplication stops after the 16th erasure, while the count runs on.
    """
    gamma = [1] + [0] * PARITY
    count = 0
    for position, flag in enumerate(flags):
        if not flag:
            continue
        count += 1
        if count > MAX_ERASURES:
            continue
        locator = gf.alpha_pow(locator_exponent(position))
        for j in range(PARITY, 0, -1):
            gamma[j] ^= gf.mul(locator, gamma[j - 1])
    return gamma, count, count > MAX_ERASURES


@dataclass
class Iteration:
    step: int
    delta: int
    scale: int
    degree: int
    locator: list
    correction: list
    executed: bool


@dataclass
class KeyEquation:
    locator: list
    evaluator: list
    degree: int
    fail_early: bool
    iterations: list = field(default_factory=list)


def key_equation(syndrome, gamma, erasure_count):
    """Inversion-free Berlekamp-Massey started from Gamma, 16 iteration slots.

    Lambda and B start as Gamma, the scale as 1 and L as f. Slot r runs only
    when r >= f, because the first f slots belong to the erasures already held
    in Gamma. A slot that runs computes delta = sum_j Lambda_j S_(r-j) and
    Lambda <- scale * Lambda + delta * x * B. If delta != 0 and 2L <= r + f,
    then B <- the old Lambda, L <- r + 1 + f - L and scale <- delta, otherwise
    B <- x * B. The exact scaling matters when the RTL is compared register
    by register. Every polynomial has 17 coefficients, lowest power first, and
    x * B drops its coefficient 16 as the registers do.
    """
    locator = list(gamma)
    correction = list(gamma)
    scale = 1
    degree = min(erasure_count, MAX_ERASURES)
    iterations = []

    for step in range(PARITY):
        if step < erasure_count:
            iterations.append(Iteration(step, 0, scale, degree, list(locator), list(correction), False))
            continue

        delta = 0
        for j in range(step + 1):
            delta ^= gf.mul(locator[j], syndrome[step - j])

        shifted = [0] + correction[:PARITY]
        updated = [gf.mul(scale, locator[j]) ^ gf.mul(delta, shifted[j]) for j in range(PARITY + 1)]

        if delta != 0 and 2 * degree <= step + erasure_count:
            correction = locator
            degree = step + 1 + erasure_count - degree
            scale = delta
        else:
            correction = shifted
        locator = updated
        iterations.append(Iteration(step, delta, scale, degree, list(locator), list(correction), True))

    evaluator = []
    for i in range(PARITY):
        value = 0
        for j in range(i + 1):
            value ^= gf.mul(syndrome[i - j], locator[j])
        evaluator.append(value)

    too_many = erasure_count > MAX_ERASURES
    fail_early = too_many or 2 * degree - erasure_count > PARITY
    return KeyEquation(locator, evaluator, degree, fail_early, iterations)


@dataclass
class Candidate:
    position: int
    is_root: bool
    omega_value: int
    lambda_odd_value: int


# log of (X_k^-1)^j for every power j and position k
POWER_LOGS = [[(-j * locator_exponent(position)) % gf.ORDER for position in range(N)] for j in range(PARITY + 1)]


def _evaluate_all(coefficients, powers):
    values = [0] * N
    exp = gf.EXP
    for j in powers:
        coefficient = coefficients[j]
        if coefficient:
            logarithm = gf.LOG[coefficient]
            values = [value ^ exp[logarithm + power] for value, power in zip(values, POWER_LOGS[j])]
    return values


def chien_search(locator, evaluator):
    """Lambda, Omega and Lambda_odd at X_k^-1 for k = 0..255, in that order."""
    lambda_even = _evaluate_all(locator, range(0, PARITY + 1, 2))
    lambda_odd = _evaluate_all(locator, range(1, PARITY + 1, 2))
    omega = _evaluate_all(evaluator, range(PARITY))
    return [Candidate(position, lambda_even[position] == lambda_odd[position], omega[position], lambda_odd[position])
            for position in range(N)]


def forney(candidates, degree, fail_early):
    """Error values e_k = Omega(X_k^-1) / Lambda_odd(X_k^-1).

    With the first root at alpha^0 the factor X_k of the usual Forney formula
    cancels against the x of x*Lambda'(x) = Lambda_odd(x).
    """
    roots = [candidate for candidate in candidates if candidate.is_root]
    corrections = [(root.position, gf.div(root.omega_value, root.lambda_odd_value)) for root in roots[:LIST_SIZE]]
    failed = fail_early or len(roots) != degree
    return corrections, len(roots), failed


@dataclass
class Decode:
    codeword: list
    failed: bool
    corrections: list
    stat_corrected: int
    erasure_count: int
    syndromes: list
    gamma: list
    too_many: bool
    locator: list
    evaluator: list
    degree: int
    fail_early: bool
    root_count: int
    iterations: list
    candidates: list

    @property
    def stat_erasures(self):
        return min(self.erasure_count, 31)


def decode_hw(received, flags):
    syndrome = syndromes(received)
    gamma, erasure_count, too_many = erasure_locator(flags)
    solution = key_equation(syndrome, gamma, erasure_count)
    candidates = chien_search(solution.locator, solution.evaluator)
    corrections, root_count, failed = forney(candidates, solution.degree, solution.fail_early)

    codeword = list(received)
    stat_corrected = 0
    if not failed:
        for position, value in corrections:
            codeword[position] ^= value
        stat_corrected = sum(1 for _, value in corrections if value)

    return Decode(codeword, failed, corrections, stat_corrected, erasure_count,
                  syndrome, gamma, too_many, solution.locator, solution.evaluator,
                  solution.degree, solution.fail_early, root_count,
                  solution.iterations, candidates)


# textbook errors-and-erasures decoder, for cross-checking

def _massey(sequence):
    size = 2 * len(sequence) + 2
    connection = [1] + [0] * size
    previous = [1] + [0] * size
    length = 0
    gap = 1
    last_discrepancy = 1
    for n, value in enumerate(sequence):
        discrepancy = value
        for i in range(1, length + 1):
            discrepancy ^= gf.mul(connection[i], sequence[n - i])
        if discrepancy == 0:
            gap += 1
            continue

        factor = gf.div(discrepancy, last_discrepancy)
        adjusted = list(connection)
        for i in range(size + 1 - gap):
            adjusted[i + gap] ^= gf.mul(factor, previous[i])

        if 2 * length <= n:
            previous = connection
            length = n + 1 - length
            last_discrepancy = discrepancy
            gap = 1
        else:
            gap += 1
        connection = adjusted
    return connection, length


def _trim(polynomial):
    while len(polynomial) > 1 and polynomial[-1] == 0:
        polynomial = polynomial[:-1]
    return polynomial


def decode_textbook(received, flags):
    """Forney syndromes, Massey's algorithm, a search for the error roots only,
    Forney with the derivative.

    Returns (codeword, failed, corrections).
    """
    erasure_positions = [position for position, flag in enumerate(flags) if flag]
    if len(erasure_positions) > MAX_ERASURES:
        return list(received), True, []

    terms = [(gf.LOG[symbol], locator_exponent(position)) for position, symbol in enumerate(received) if symbol]
    syndrome = []
    for i in range(PARITY):
        syndrome.append(reduce(xor, [gf.EXP[(logarithm + i * exponent) % gf.ORDER] for logarithm, exponent in terms], 0))
    if not any(syndrome):
        return list(received), False, []

    gamma = [1]
    for position in erasure_positions:
        gamma = gf.poly_mul(gamma, [1, gf.alpha_pow(locator_exponent(position))])
    erasure_count = len(erasure_positions)

    forney_syndromes = gf.poly_mul(syndrome, gamma)[:PARITY]
    sigma, errors = _massey(forney_syndromes[erasure_count:])
    sigma = _trim(sigma)
    if 2 * errors + erasure_count > PARITY or len(sigma) - 1 != errors:
        return list(received), True, []

    error_positions = []
    for position in range(N):
        if gf.poly_eval(sigma, gf.alpha_pow(-locator_exponent(position))) == 0:
            error_positions.append(position)
    if len(error_positions) != errors:
        return list(received), True, []

    errata = _trim(gf.poly_mul(sigma, gamma))
    evaluator = gf.poly_mul(syndrome, errata)[:PARITY]
    derivative = [errata[j] if j & 1 else 0 for j in range(1, len(errata))]

    corrections = []
    for position in sorted(error_positions + erasure_positions):
        exponent = locator_exponent(position)
        point = gf.alpha_pow(-exponent)
        numerator = gf.mul(gf.alpha_pow(exponent), gf.poly_eval(evaluator, point))
        denominator = gf.poly_eval(derivative, point)
        if denominator == 0:
            return list(received), True, []
        corrections.append((position, gf.div(numerator, denominator)))

    codeword = list(received)
    for position, value in corrections:
        codeword[position] ^= value
    return codeword, False, corrections


# dump for unit-level comparison with the RTL

def _hex_rows(values, digits=3, per_row=16):
    lines = []
    for start in range(0, len(values), per_row):
        row = " ".join("%0*x" % (digits, value) for value in values[start:start + per_row])
        lines.append("  %03d: %s" % (start, row))
    return lines


def dump(seed, errors, erasures, out=sys.stdout):
    rng = random.Random(seed)
    data = [rng.randrange(gf.SIZE) for _ in range(K)]
    codeword = encode(data)
    received, flags, error_positions, erasure_positions = corrupt(codeword, rng, errors, erasures)
    result = decode_hw(received, flags)

    def emit(text=""):
        print(text, file=out)

    emit("seed %d errors %d erasures %d" % (seed, errors, erasures))
    emit("error positions   %s" % " ".join("%d" % p for p in error_positions))
    emit("erasure positions %s" % " ".join("%d" % p for p in erasure_positions))
    emit()
    emit("codeword (symbol k in sent order)")
    for line in _hex_rows(codeword):
        emit(line)
    emit("received (bit 10 erasure flag)")
    for line in _hex_rows([symbol | (flag << 10) for symbol, flag in zip(received, flags)]):
        emit(line)
    emit()
    emit("syndrome S0..S15")
    for line in _hex_rows(result.syndromes):
        emit(line)
    emit("gamma 0..16")
    for line in _hex_rows(result.gamma, per_row=17):
        emit(line)
    emit("erasure_count %d too_many %d" % (result.erasure_count, int(result.too_many)))
    emit()
    emit("key equation slots (delta, scale after, L after, lambda 0..16 after)")
    for step in result.iterations:
        state = "run " if step.executed else "hold"
        coefficients = " ".join("%03x" % value for value in step.locator)
        emit("  %2d %s %03x %03x %2d  %s" % (step.step, state, step.delta, step.scale, step.degree, coefficients))
    emit("lambda 0..16")
    for line in _hex_rows(result.locator, per_row=17):
        emit(line)
    emit("omega 0..15")
    for line in _hex_rows(result.evaluator):
        emit(line)
    emit("degree %d fail_early %d" % (result.degree, int(result.fail_early)))
    emit()
    emit("roots (position, omega_value, lambda_odd_value, error value)")
    values = dict(result.corrections)
    for candidate in result.candidates:
        if candidate.is_root:
            emit("  %3d %03x %03x %03x" % (candidate.position, candidate.omega_value,
                                          candidate.lambda_odd_value, values.get(candidate.position, 0)))
    emit("root_count %d failed %d stat_corrected %d stat_erasures %d" % (
        result.root_count, int(result.failed), result.stat_corrected, result.stat_erasures))
    emit("decoded equals sent %d" % int(result.codeword == codeword))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.rs")
    commands = parser.add_subparsers(dest="command", required=True)
    dump_parser = commands.add_parser("dump", help="one random codeword and every decoder intermediate in hex")
    dump_parser.add_argument("--seed", type=int, default=1)
    dump_parser.add_argument("--errors", type=int, default=0)
    dump_parser.add_argument("--erasures", type=int, default=0)
    arguments = parser.parse_args(argv)

    if arguments.errors + arguments.erasures > N:
        parser.error("more errors and erasures than symbols")
    dump(arguments.seed, arguments.errors, arguments.erasures)
    return 0


if __name__ == "__main__":
    sys.exit(main())
