WIDTH = 10
SIZE = 1 << WIDTH
ORDER = SIZE - 1
POLY = 0x409
ALPHA = 0x002

EXP = [0] * (2 * ORDER)
LOG = [0] * SIZE

value = 1
for exponent in range(ORDER):
    EXP[exponent] = value
    EXP[exponent + ORDER] = value
    LOG[value] = exponent
    value <<= 1
    if value & SIZE:
        value ^= POLY
del value, exponent


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def alpha_pow(exponent):
    return EXP[exponent % ORDER]


def pow(a, exponent):
    if a == 0:
        return 1 if exponent == 0 else 0
    return EXP[(LOG[a] * exponent) % ORDER]


# the hardware inverse table holds 0 at address 0, so the model does too
def inv(a):
    if a == 0:
        return 0
    return EXP[(ORDER - LOG[a]) % ORDER]


def div(a, b):
    return mul(a, inv(b))


def log(a):
    if a == 0:
        raise ValueError("log of zero")
    return LOG[a]


def mul_slow(a, b):
    product = 0
    for bit in range(WIDTH):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in range(2 * WIDTH - 2, WIDTH - 1, -1):
        if (product >> bit) & 1:
            product ^= POLY << (bit - WIDTH)
    return product


def poly_eval(coefficients, x):
    """Evaluate a polynomial stored lowest power first, by Horner's rule."""
    if x == 0:
        return coefficients[0] if coefficients else 0
    step = LOG[x]
    result = 0
    for coefficient in reversed(coefficients):
        if result:
            result = EXP[LOG[result] + step]
        result ^= coefficient
    return result


def poly_mul(a, b):
    result = [0] * (len(a) + len(b) - 1)
    for i, left in enumerate(a):
        if left == 0:
            continue
        for j, right in enumerate(b):
            result[i + j] ^= mul(left, right)
    return result
