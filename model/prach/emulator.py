"""Radio head emulator"""

from dataclasses import dataclass, field

import numpy as np

from . import preamble as pre

SLOT_SAMPLES = pre.SLOT_LENGTH * pre.OVERSAMPLING
ANTENNAS = 8
NOMINAL_SIGMA = 64.0
FULL_SCALE = 2047


@dataclass
class User:
    root: int
    kf: int
    delay: float = 0.0
    level_db: float = -10.0
    slot: int = 0
    gains_db: list = None
    antennas: list = None
    phases: list = None


@dataclass
class Pulse:
    start: int
    length: int
    level_db: float
    slot: int = 0
    antennas: list = None


@dataclass
class Step:
    start: int
    rise_db: float
    slot: int = 0
    antennas: list = None


@dataclass
class Tone:
    kf: int
    level_db: float
    slot: int = 0
    start: int = 0
    length: int = SLOT_SAMPLES
    antennas: list = None


@dataclass
class SquareWave:
    kf: int = 0
    slot: int = 0
    antennas: list = None


@dataclass
class Scene:
    slots: int = 1
    antennas: int = ANTENNAS
    noise_sigma: float = NOMINAL_SIGMA
    seed: int = 1
    users: list = field(default_factory=list)
    pulses: list = field(default_factory=list)
    steps: list = field(default_factory=list)
    squares: list = field(default_factory=list)
    tones: list = field(default_factory=list)


def band_noise_power(sigma):
    """Noise power inside one 3.84 MHz occasion band."""
    return 2.0 * sigma * sigma / pre.OVERSAMPLING


def user_amplitude(level_db, sigma):
    # Mean power of the preamble is its 113 unit subcarriers
    return np.sqrt(10.0 ** (level_db / 10.0) * band_noise_power(sigma) / pre.ZC_LENGTH)


def _selected(antennas, count):
    return range(count) if antennas is None else antennas


def quantize(signal):
    re = np.clip(np.rint(signal.real), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    im = np.clip(np.rint(signal.imag), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    return re, im


def carrier(kf, start, length):
    n = start + np.arange(length)
    return np.exp(2j * np.pi * ((kf * n) % 1024) / 1024.0)


def user_signal(user, reference_sigma, rng, antennas=ANTENNAS):
    """Signal of one user over its slot, one row per antenna, before noise."""
    amplitude = user_amplitude(user.level_db, reference_sigma)
    base = pre.delayed_preamble(user.root, user.delay, SLOT_SAMPLES)
    base = base * carrier(user.kf, user.slot * SLOT_SAMPLES, SLOT_SAMPLES)

    # Draw a phase per antenna unless the scene fixes them
    rows = np.zeros((antennas, SLOT_SAMPLES), dtype=complex)
    phases = rng.uniform(0, 2 * np.pi, antennas) if user.phases is None else np.asarray(user.phases)
    for a in _selected(user.antennas, antennas):
        gain = 0.0 if user.gains_db is None else user.gains_db[a]
        rows[a] = base * amplitude * 10.0 ** (gain / 20.0) * np.exp(1j * phases[a])
    return rows


def square_wave(kf, start, length):
    n = start + np.arange(length)
    phase = (kf * n) % 1024
    re = np.where(np.cos(2 * np.pi * phase / 1024) >= 0, FULL_SCALE, -FULL_SCALE - 1)
    im = np.where(np.sin(2 * np.pi * phase / 1024) >= 0, FULL_SCALE, -FULL_SCALE - 1)
    return re + 1j * im


def generate(scene, before=0, after=0):
    """Quantized 30.72 Msps samples of every antenna, (re, im) with shape (antennas, samples).

    `before` and `after` add noise-only samples around the slots, so column `before` is the
    first sample of slot 0.
    """
    rng = np.random.default_rng(scene.seed)
    total = before + scene.slots * SLOT_SAMPLES + after
    reference = scene.noise_sigma if scene.noise_sigma > 0 else NOMINAL_SIGMA

    # Draw white noise with its level profile over time
    sigma = np.full((scene.antennas, total), float(scene.noise_sigma))
    for step in scene.steps:
        begin = before + step.slot * SLOT_SAMPLES + step.start
        for a in _selected(step.antennas, scene.antennas):
            sigma[a, begin:] *= 10.0 ** (step.rise_db / 20.0)
    noise = rng.standard_normal((scene.antennas, total)) + 1j * rng.standard_normal((scene.antennas, total))
    signal = noise * sigma

    # Add users slot by slot
    for user in scene.users:
        begin = before + user.slot * SLOT_SAMPLES
        signal[:, begin:begin + SLOT_SAMPLES] += user_signal(user, reference, rng, scene.antennas)

    # Add wideband pulses
    for pulse in scene.pulses:
        begin = before + pulse.slot * SLOT_SAMPLES + pulse.start
        pulse_sigma = reference * 10.0 ** (pulse.level_db / 20.0)
        for a in _selected(pulse.antennas, scene.antennas):
            burst = rng.standard_normal(pulse.length) + 1j * rng.standard_normal(pulse.length)
            signal[a, begin:begin + pulse.length] += pulse_sigma * burst

    # Add continuous-wave interferers, their level against the noise of one occasion band. A
    # tone draws nothing from the generator, so it leaves every other draw of the scene as it was.
    for tone in scene.tones:
        begin = before + tone.slot * SLOT_SAMPLES + tone.start
        amplitude = np.sqrt(10.0 ** (tone.level_db / 10.0) * band_noise_power(reference))
        wave = amplitude * carrier(tone.kf, tone.slot * SLOT_SAMPLES + tone.start, tone.length)
        for a in _selected(tone.antennas, scene.antennas):
            signal[a, begin:begin + tone.length] += wave

    # Replace the slot by a square wave where one is asked for
    for square in scene.squares:
        begin = before + square.slot * SLOT_SAMPLES
        wave = square_wave(square.kf, square.slot * SLOT_SAMPLES, SLOT_SAMPLES)
        for a in _selected(square.antennas, scene.antennas):
            signal[a, begin:begin + SLOT_SAMPLES] = wave
    return quantize(signal)


def scene_from_dict(description):
    """Build a scene from a case description (a dict, as read from JSON)."""
    scene = Scene(
        slots=description.get("slots", 1),
        antennas=description.get("antennas", ANTENNAS),
        noise_sigma=description.get("noise_sigma", NOMINAL_SIGMA),
        seed=description.get("seed", 1),
    )
    scene.users = [User(**u) for u in description.get("users", [])]
    scene.pulses = [Pulse(**p) for p in description.get("pulses", [])]
    scene.steps = [Step(**s) for s in description.get("steps", [])]
    scene.squares = [SquareWave(**s) for s in description.get("squares", [])]
    scene.tones = [Tone(**t) for t in description.get("tones", [])]
    return scene
