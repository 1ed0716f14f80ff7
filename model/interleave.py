from collections import deque

BRANCHES = 16
DEPTH = 16
END_TO_END_DELAY = (BRANCHES - 1) * DEPTH * BRANCHES


class ConvolutionalInterleaver:

    def __init__(self, visits_per_branch, fill=None):
        self.lines = [deque([fill] * visits) for visits in visits_per_branch]
        self.branch = 0

    def frame(self):
        self.branch = 0

    def push(self, symbol):
        line = self.lines[self.branch]
        self.branch = (self.branch + 1) % len(self.lines)
        if not line:
            return symbol
        line.append(symbol)
        return line.popleft()

    def run(self, symbols):
        return [self.push(symbol) for symbol in symbols]


def interleaver(fill=None):
    return ConvolutionalInterleaver([j * DEPTH for j in range(BRANCHES)], fill)


def deinterleaver(fill=None):
    return ConvolutionalInterleaver([(BRANCHES - 1 - j) * DEPTH for j in range(BRANCHES)], fill)


def branch_of(position):
    return position % BRANCHES
