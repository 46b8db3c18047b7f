# Resonator plant

import numpy as np

FS = 20e6
DAC_FULL_SCALE = 1.0
ADC_FULL_SCALE = 1.0
ADC_BITS = 14
BLOCK = 256

# analog figures
RECONSTRUCTION_CORNER = 10e6
AMPLIFIER_CORNER = 12e6
BIAS_RATIO = 1e-4
NULLER_TRANSCONDUCTANCE = 1.25e-4
TRANSIMPEDANCE = 16e3
CONVERTER_DELAY = 12
NOISE_CODES = 1.5


def expm(a):
    # Scale, sum the Taylor series, then square back
    norm = np.abs(a).sum(axis=1).max()
    squarings = max(0, int(np.ceil(np.log2(norm / 0.25)))) if norm > 0 else 0
    scaled = a / 2.0 ** squarings
    result = np.eye(len(a))
    term = np.eye(len(a))
    for k in range(1, 20):
        term = term @ scaled / k
        result = result + term
    for _ in range(squarings):
        result = result @ result
    return result


def _butterworth(corner):
    w = 2 * np.pi * corner / FS
    a = np.array([[0.0, 1.0], [-w * w, -np.sqrt(2) * w]])
    b = np.array([0.0, w * w])
    return a, b


def module_system(L, R, C):
    # Build the continuous model of one module in units of one sample period
    detectors = len(L)
    lsb = ADC_FULL_SCALE / 2 ** (ADC_BITS - 1)
    dac_volts = DAC_FULL_SCALE / 32768
    amp = 2 * np.pi * AMPLIFIER_CORNER / FS
    T = 1 / FS

    carrier_states = 2 + 2 * detectors + 1
    n = carrier_states + 3
    a = np.zeros((n, n))
    b = np.zeros((n, 2))
    c = np.zeros(n)

    # carrier reconstruction filter
    fa, fb = _butterworth(RECONSTRUCTION_CORNER)
    a[0:2, 0:2] = fa
    b[0:2, 0] = fb * dac_volts

    # resonators on the bias voltage
    amp_c = carrier_states - 1
    for d in range(detectors):
        i, v = 2 + 2 * d, 3 + 2 * d
        w0 = T / np.sqrt(L[d] * C[d])
        a[i, i] = -R[d] / L[d] * T
        a[i, v] = -w0
        a[v, i] = w0
        a[i, 0] = BIAS_RATIO / np.sqrt(L[d]) * T
        a[amp_c, i] = amp * TRANSIMPEDANCE / np.sqrt(L[d]) / lsb
    a[amp_c, amp_c] = -amp
    c[amp_c] = 1.0

    # nuller reconstruction filter and injection
    a[carrier_states:carrier_states + 2, carrier_states:carrier_states + 2] = fa
    b[carrier_states:carrier_states + 2, 1] = fb * dac_volts
    amp_n = carrier_states + 2
    a[amp_n, carrier_states] = -amp * TRANSIMPEDANCE * NULLER_TRANSCONDUCTANCE / lsb
    a[amp_n, amp_n] = -amp
    c[amp_n] = 1.0

    # rescale states to DAC and ADC codes so the discretization is well conditioned
    scale = np.ones(n)
    scale[0:2] = dac_volts
    scale[carrier_states:carrier_states + 2] = dac_volts
    for d in range(detectors):
        scale[2 + 2 * d:4 + 2 * d] = np.sqrt(L[d]) * lsb / TRANSIMPEDANCE
    a = a * scale[None, :] / scale[:, None]
    b = b / scale[:, None]
    c = c * scale
    return a, b, c, carrier_states


class ModuleBlocks:
    def __init__(self, L, R, C):
        a, b, c, carrier_states = module_system(L, R, C)
        n = len(a)

        # discretize with the DAC word held over each sample
        augmented = np.zeros((n + 2, n + 2))
        augmented[:n, :n] = a
        augmented[:n, n:] = b
        step = expm(augmented)
        self.ad = step[:n, :n]
        self.bd = step[:n, n:]
        self.c = c
        self.carrier_mask = np.arange(n) < carrier_states

        # output and input responses over one block
        self.observe = np.empty((BLOCK, n))
        row = c.copy()
        for i in range(BLOCK):
            self.observe[i] = row
            row = row @ self.ad
        self.drive = np.empty((n, BLOCK, 2))
        column = self.bd.copy()
        for i in range(BLOCK):
            self.drive[:, BLOCK - 1 - i] = column
            column = self.ad @ column
        markov = np.zeros((BLOCK, 2))
        markov[1:] = (self.observe[:-1] @ self.bd)
        index = np.arange(BLOCK)
        lag = index[:, None] - index[None, :]
        self.toeplitz = np.where(lag[..., None] > 0, markov[np.clip(lag, 0, BLOCK - 1)], 0.0)
        self.observe_carrier = self.observe * self.carrier_mask
        self.powers = {BLOCK: np.linalg.matrix_power(self.ad, BLOCK)}

    def power(self, length):
        if length not in self.powers:
            self.powers[length] = np.linalg.matrix_power(self.ad, length)
        return self.powers[length]

    def nuller_transfer(self, frequency):
        # ADC codes per nuller DAC code for a tone, converter delay included
        z = np.exp(2j * np.pi * np.asarray(frequency) / FS)
        n = len(self.ad)
        out = []
        for zk in np.atleast_1d(z):
            x = np.linalg.solve(zk * np.eye(n) - self.ad, self.bd[:, 1])
            out.append(self.c @ x * zk ** (-CONVERTER_DELAY))
        return np.array(out)


class Plant:
    def __init__(self, comb, capacity, seed=1):
        self.modules, self.detectors = comb["F"].shape
        self.blocks = [ModuleBlocks(comb["L"][m], comb["R"][m], comb["C"][m])
                       for m in range(self.modules)]
        self.state = np.zeros((self.modules, len(self.blocks[0].ad)))
        self.next = np.zeros(self.modules, dtype=np.int64)
        self.adc = np.zeros((capacity, self.modules), dtype=np.int64)
        self.carrier_only = np.zeros((capacity, self.modules))
        self.analog = np.zeros((capacity, self.modules))
        self.rng = [np.random.default_rng(seed * 100 + m) for m in range(self.modules)]

    def _inputs(self, carrier, nuller, m, start, length):
        first = start - CONVERTER_DELAY
        index = np.arange(first, first + length)
        valid = index >= 0
        u = np.zeros((length, 2))
        u[valid, 0] = carrier[index[valid], m]
        u[valid, 1] = nuller[index[valid], m]
        return u

    def _block(self, m, length, carrier, nuller):
        blocks = self.blocks[m]
        start = self.next[m]
        u = self._inputs(carrier, nuller, m, start, length)
        x = self.state[m]

        # output over the block
        forced = np.einsum("nik,ik->nk", blocks.toeplitz[:length, :length], u)
        y = blocks.observe[:length] @ x + forced.sum(axis=1)
        y_carrier = blocks.observe_carrier[:length] @ x + forced[:, 0]

        # state at the block end
        drive = blocks.drive[:, BLOCK - length:]
        self.state[m] = blocks.power(length) @ x + np.einsum("nik,ik->n", drive, u)

        # convert with noise and clipping
        noisy = y + NOISE_CODES * self.rng[m].standard_normal(length)
        top = 2 ** (ADC_BITS - 1)
        codes = np.clip(np.floor(noisy + 0.5), -top, top - 1).astype(np.int64)
        self.adc[start:start + length, m] = codes
        self.carrier_only[start:start + length, m] = y_carrier
        self.analog[start:start + length, m] = y
        self.next[m] = start + length

    def advance(self, upto, carrier, nuller):
        # Run every module up to and including ADC index upto[m]
        for m in range(self.modules):
            while self.next[m] <= upto[m]:
                length = int(min(BLOCK, upto[m] + 1 - self.next[m]))
                self._block(m, length, carrier, nuller)
