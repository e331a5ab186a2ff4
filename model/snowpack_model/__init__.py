from .discriminator import DiscriminatorSettings, discriminate
from .waveform import WaveformSettings, CoincidenceSettings, run_waveform
from .pulse import PulseSettings, ShapingRefused, run_pulse
from .testbench import expected_waveform_words, expected_pulse_words, write_vectors

__all__ = [
    "DiscriminatorSettings", "discriminate",
    "WaveformSettings", "CoincidenceSettings", "run_waveform",
    "PulseSettings", "ShapingRefused", "run_pulse",
    "expected_waveform_words", "expected_pulse_words", "write_vectors",
]
