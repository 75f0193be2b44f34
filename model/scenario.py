"""Seeded channel and slot generator in the detector's chip units."""

import numpy as np

from detector import (ANTENNAS, CHANNELS, CODES, FIELD_CHIPS, FIELDS, LLRS_PER_SYMBOL, QAM16,
                      QPSK, SPAN, STREAMS, SYMBOL_CHIPS, SYMBOLS, TAPS, active_channels, responses)

CHIP_RMS = 2.0 ** 11
TAP_LIMIT = 1024


def modulate(bits, modulation):
    """Gray mapping with bit 0 on the real part and bit value 0 on the positive side."""
    sign = 1 - 2 * bits
    if modulation == QPSK:
        return (sign[..., 0] + 1j * sign[..., 1]) / np.sqrt(2)
    level = 1 + 2 * bits
    return (sign[..., 0] * level[..., 2] + 1j * sign[..., 1] * level[..., 3]) / np.sqrt(10)


def typical_channel(rng, decay=3.0):
    power = np.exp(-np.arange(TAPS) / decay)
    power /= power.sum()
    shape = (STREAMS * ANTENNAS, TAPS)
    gain = rng.standard_normal(shape) + 1j * rng.standard_normal(shape)
    return gain * np.sqrt(power / 2)


def quantize_taps(taps, scale):
    result = []
    for e in range(STREAMS * ANTENNAS):
        row = []
        for t in range(TAPS):
            value = taps[e][t] * scale
            row.append((int(np.round(value.real)), int(np.round(value.imag))))
        result.append(row)
    return result


def response_array(descriptor):
    """b as a complex array [k][a][n], exactly the model's integer responses."""
    b = responses(descriptor)
    array = np.zeros((CHANNELS, ANTENNAS, SPAN), complex)
    for k in range(CHANNELS):
        for a in range(ANTENNAS):
            array[k, a] = [complex(*value) for value in b[k][a]]
    return array


def signal_power(b_array, code_mask):
    """Mean chip power per antenna for unit-power symbols on the active channels."""
    channels = active_channels(code_mask)
    if not channels:
        return 0.0
    return float(np.sum(np.abs(b_array[channels]) ** 2)) / SYMBOL_CHIPS / ANTENNAS


def make_slot(seed, slot, code_mask, modulation, snr_db=None, taps=None, scrambling=None,
              noise_ratio=None, chip_rms=CHIP_RMS, tap_limit=TAP_LIMIT, rank_one=False):
    """Draw one slot.

    snr_db is the mean chip signal power over the noise variance (None for no
    noise). noise_ratio instead sets the noise variance as a fraction of the
    largest R0raw diagonal entry. taps, if given, is a float array [e][t].
    """
    rng = np.random.RandomState(seed)
    if scrambling is None:
        scrambling = int(rng.randint(0, 1 << 16))
    if taps is None:
        taps = typical_channel(rng)
        if rank_one:
            taps[2:] = taps[:2]
    taps = np.asarray(taps, complex)

    # Chip scale from a unit-scale trial
    trial = {"code_mask": code_mask, "scrambling": scrambling, "modulation": modulation,
             "slot": slot, "noise": 0, "taps": quantize_taps(taps, 1.0 / np.max(np.abs(taps)) * 256)}
    trial_scale = 256 / np.max(np.abs(taps))
    trial_power = signal_power(response_array(trial), code_mask) / trial_scale ** 2
    if code_mask and trial_power > 0:
        if noise_ratio is not None:
            trial_peak = max(float(np.sum(np.abs(response_array(trial)[k]) ** 2))
                             for k in active_channels(code_mask)) / trial_scale ** 2
            total = trial_power + noise_ratio * trial_peak
        elif snr_db is not None:
            total = trial_power * (1 + 10 ** (-snr_db / 10))
        else:
            total = trial_power
        scale = np.sqrt(chip_rms ** 2 / total)
        peak = max(np.max(np.abs(taps.real)), np.max(np.abs(taps.imag)))
        scale = min(scale, tap_limit / peak)
    else:
        scale = 0.0

    descriptor = {"code_mask": code_mask, "scrambling": scrambling, "modulation": modulation,
                  "slot": slot, "noise": 0, "taps": quantize_taps(taps, scale)}
    b_array = response_array(descriptor)
    power = signal_power(b_array, code_mask)
    if noise_ratio is not None:
        peak = max(float(np.sum(np.abs(b_array[k]) ** 2)) for k in active_channels(code_mask))
        variance = noise_ratio * peak
    elif snr_db is not None:
        variance = power * 10 ** (-snr_db / 10) if power > 0 else chip_rms ** 2
    else:
        variance = 0.0
    descriptor["noise"] = int(np.round(variance))

    # Symbols of every channel, bits drawn for four per symbol
    bits = rng.randint(0, 2, size=(FIELDS, SYMBOLS, CHANNELS, 4))
    symbols = np.zeros((FIELDS, SYMBOLS, CHANNELS), complex)
    for k in active_channels(code_mask):
        mode = modulation[k % 2]
        symbols[:, :, k] = modulate(bits[:, :, k, :LLRS_PER_SYMBOL.get(mode, 4)],
                                    mode if mode in LLRS_PER_SYMBOL else QAM16)

    # Chips of each field, with the tail holding the leakage of the last symbols
    clean = np.zeros((FIELDS, ANTENNAS, FIELD_CHIPS), complex)
    for f in range(FIELDS):
        for m in range(SYMBOLS):
            start = SYMBOL_CHIPS * m
            clean[f, :, start:start + SPAN] += np.einsum("k,kan->an", symbols[f, m], b_array)
    noise = (rng.standard_normal(clean.shape) + 1j * rng.standard_normal(clean.shape)) \
        * np.sqrt(variance / 2)
    received = clean + noise
    real = np.clip(np.round(received.real), -32768, 32767).astype(int)
    imag = np.clip(np.round(received.imag), -32768, 32767).astype(int)
    chips = [[[(int(real[f, a, n]), int(imag[f, a, n])) for n in range(FIELD_CHIPS)]
              for a in range(ANTENNAS)] for f in range(FIELDS)]

    return {
        "descriptor": descriptor,
        "chips": chips,
        "bits": bits,
        "symbols": symbols,
        "noise_variance": variance,
        "scale": scale,
        "chip_rms": float(np.sqrt(np.mean(np.abs(received) ** 2))),
    }
