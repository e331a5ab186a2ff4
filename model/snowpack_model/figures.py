import argparse
import math
import platform
import random
import statistics
import sys
import time

from .discriminator import DiscriminatorSettings
from .generator import PulseSource, generate
from .discriminator import discriminate
from .pulse import PulseSettings, detect, energy_gain, pole_zero_coefficient, pulse_channel
from .waveform import DrainReadout, WaveformSettings, admit

SAMPLE_RATE = 80e6
DECAY = 4000.0
RISE = 4.0
AMPLITUDE = 1000.0
SCALE = 10
SHAPING_RISE = 200
SHAPING_FLAT = 40
DRAIN = 470e-6
TRIGGER_RATE = 800.0


def pulse_setup():
    pole_zero = pole_zero_coefficient(DECAY)
    shift, gain = energy_gain(SHAPING_RISE, pole_zero, SCALE)
    discriminator = DiscriminatorSettings(fast_length=2, bl_shift=8, holdoff=64, threshold=200)
    settings = PulseSettings(rise=SHAPING_RISE, flat=SHAPING_FLAT, pole_zero=pole_zero, energy_shift=shift,
                             gain=gain, peak=228, pileup=240, pulse_threshold=100,
                             bl_holdoff=2 * SHAPING_RISE + SHAPING_FLAT + 32, bl_weight=16,
                             cfd_delay=2, cfd_fraction=128)
    return discriminator, settings


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def resolution(pulses_per_point=300, spacing=3000):
    discriminator, settings = pulse_setup()
    rows = []
    for noise, drift in ((0.0, 0.0), (0.0, 10.0), (0.5, 10.0), (1.0, 10.0), (2.0, 10.0), (4.0, 10.0), (8.0, 10.0)):
        rng = random.Random(17)
        times = tuple(5000 + spacing * k + rng.random() for k in range(pulses_per_point))
        source = PulseSource(count=5000 + spacing * pulses_per_point, times=times, amplitude=AMPLITUDE, rise=RISE,
                             decay=DECAY, baseline=-500.0, drift_amplitude=drift, drift_period=400_000.0,
                             noise=noise, seed=int(noise * 10) + 1)
        samples = generate(source).samples
        pulses = pulse_channel(samples, discriminator, settings)[0]
        energies = [p.event.energy for p in pulses if not p.event.pileup]
        spread = statistics.pstdev(energies)
        mean = statistics.mean(energies)
        predicted = 2.3548 * noise * math.sqrt(2 / SHAPING_RISE) * SCALE
        rows.append([f"{noise:.1f}", f"{drift:.0f}", len(pulses), f"{mean:.1f}", f"{2.3548 * spread:.2f}",
                     f"{100 * 2.3548 * spread / mean:.3f}", f"{predicted:.2f}"])
    intro = (f"Isolated pulses of {AMPLITUDE:.0f} ADC units step height, {pulses_per_point} per row, {spacing} samples "
             f"apart with a random sub-sample phase. The pulse rises with a {RISE:.0f}-sample and decays with a "
             f"{DECAY:.0f}-sample time constant, on a baseline of -500 that drifts sinusoidally with the amplitude in the table and a period of "
             f"400,000 samples. White noise is added before quantization. The trapezoid has rise {SHAPING_RISE} and "
             f"flat top {SHAPING_FLAT}, {pulse_settings_text(settings)}. The FWHM is 2.355 times the standard "
             f"deviation of the energies, in energy units ({SCALE} per ADC unit). The last column is the white-noise "
             "figure of an ideal trapezoid, 2.355 sigma sqrt(2/R).")
    summary = (f"Without noise and drift the FWHM is {rows[0][4]} units, from the quantization of the samples and of "
               f"the energy. The drift raises it to {rows[1][4]} units, because the restorer lags behind it. Above "
               "that floor the FWHM follows the white-noise figure of the trapezoid. With 300 events a row, each "
               "FWHM carries a statistical error of about 4 %. The mean lies about 0.1 % below 10,000 because, "
               "after pole-zero correction, the rise time constant removes the fraction rise/decay of the step "
               "height.")
    header = ["noise (ADC rms)", "drift (ADC)", "events", "mean energy", "FWHM", "FWHM (%)", "white-noise FWHM"]
    return intro, header, rows, summary


def pulse_settings_text(settings):
    return (f"pole-zero {settings.pole_zero}, shift {settings.energy_shift}, gain {settings.gain}, "
            f"peak {settings.peak}, inspection interval {settings.pileup}, slope threshold "
            f"{settings.pulse_threshold} with a moving sum of 4, restorer weight {settings.bl_weight} and hold-off "
            f"{settings.bl_holdoff}")


def pileup(pairs=20, spacing=6000):
    discriminator, settings = pulse_setup()
    rows = []
    resolved = None
    for separation in (1, 4, 8, 10, 11, 12, 13, 14, 16, 32, 64, 128, 222, 239, 240, 300):
        rng = random.Random(separation)
        times = []
        for k in range(pairs):
            start = 5000 + spacing * k + rng.random()
            times += [start, start + separation]
        source = PulseSource(count=5000 + spacing * pairs, times=tuple(times), amplitude=AMPLITUDE, rise=RISE,
                             decay=DECAY, baseline=-500.0, noise=2.0, seed=separation + 100)
        pulses = pulse_channel(generate(source).samples, discriminator, settings)[0]
        flagged = sum(p.event.pileup for p in pulses)
        clean = [p.event.energy for p in pulses if not p.event.pileup]
        if resolved is None and len(pulses) == 2 * pairs:
            resolved = separation
        rows.append([separation, f"{len(pulses) / pairs:.2f}", f"{flagged / max(1, len(pulses)):.2f}",
                     len(clean), f"{statistics.mean(clean):.0f}" if clean else "none"])
    intro = (f"Pairs of equal pulses ({AMPLITUDE:.0f} ADC units, noise 2 ADC units rms), {pairs} pairs per row, "
             f"with the pulse shape and channel settings of the resolution figure. A pair that the slope filter "
             "does not resolve gives one event with the summed energy.")
    summary = (f"The slope filter resolves every pair from {resolved} samples apart, and both events of a resolved "
               f"pair carry the pile-up flag up to the inspection interval of {settings.pileup} samples. Closer "
               "pairs pass as one unflagged event of twice the energy, which is the dead time of the slope filter "
               "and not a fault of the flag. At the interval itself the flag depends on the sub-sample phase, "
               "because the cross samples of the two pulses differ by one sample either way.")
    header = ["separation (samples)", "events per pair", "flagged fraction", "unflagged events",
              "unflagged mean energy"]
    return intro, header, rows, summary


def waveform_loss(triggers=100_000, seed=23):
    record = 4096
    words = 16 * (3 + record // 2) + 4
    samples_per_word = DRAIN * SAMPLE_RATE / words
    rows = []
    losses = {}
    for pretrigger, arrival in ((2048, "periodic"), (0, "Poisson"), (2048, "Poisson"), (4096, "Poisson")):
        settings = [WaveformSettings(record_length=record, pretrigger=pretrigger)] * 16
        rng = random.Random(seed)
        period = SAMPLE_RATE / TRIGGER_RATE
        fires, t = [], float(record)
        for _ in range(triggers):
            t += period if arrival == "periodic" else -math.log(1.0 - rng.random()) * period
            fires.append((int(t), 0xFFFF))
        result = admit(fires, settings, 0, DrainReadout(samples_per_word))
        lost = len(result.lost) / triggers
        error = math.sqrt(lost * (1 - lost) / triggers)
        losses[arrival, pretrigger] = (lost, error)
        rows.append([pretrigger, arrival, triggers, len(result.lost), f"{100 * lost:.2f}", f"{100 * error:.2f}"])
    intro = ("Triggers at 800/s are fed straight to the admission model, and each fires an event whose readout "
             "set is all 16 channels, every channel recording 4,096 samples. The readout is modelled as one event at a time, starting when "
             "the records are full and the previous event is drained, and releasing each channel's buffer once its "
             "record is read, in ascending channel order. A full 16-channel event (32,820 words) drains in 470 us. "
             "That drain time is an assumption taken from the drain estimate of the snowpack-dpp architecture "
             "(section Data path, coincidence and event builder), not a measurement of the event builder.")
    periodic_lost = round(losses["periodic", 2048][0] * triggers)
    poisson, error = losses["Poisson", 2048]
    summary = (f"Periodic triggers lose {periodic_lost} of {triggers} (required: none). Poisson triggers lose "
               f"{100 * poisson:.2f} % with a standard error of {100 * error:.2f} %, with whole events lost and "
               "counted. The pretrigger length does not change the loss, because a larger pretrigger fills the "
               "record, and so starts and ends the drain, earlier by the same number of samples that the next "
               "buffer then needs before it can take a trigger.")
    header = ["pretrigger", "arrivals", "triggers", "lost", "loss (%)", "standard error (%)"]
    return intro, header, rows, summary


def throughput(count=1_600_000):
    rise, flat = 40, 16
    pole_zero = pole_zero_coefficient(DECAY)
    shift, gain = energy_gain(rise, pole_zero, 100)
    discriminator = DiscriminatorSettings(fast_length=2, bl_shift=8, holdoff=64, threshold=20)
    settings = PulseSettings(rise=rise, flat=flat, pole_zero=pole_zero, energy_shift=shift, gain=gain,
                             peak=rise + flat // 2 + 4, pileup=rise + flat + 4, pulse_threshold=10,
                             bl_holdoff=2 * rise + flat + 32, bl_weight=64, cfd_delay=2, cfd_fraction=128)
    rows = []
    for rate in (10e3, 100e3, 250e3):
        source = PulseSource(count=count, rate=rate / SAMPLE_RATE, amplitude=100.0, rise=RISE, decay=DECAY,
                             baseline=-500.0, noise=1.0, seed=9)
        signal = generate(source)
        pulses = pulse_channel(signal.samples, discriminator, settings)[0]
        offered = sum(1 for t in signal.times if t >= 4096)
        clean = sorted(p.event.energy for p in pulses if not p.event.pileup)
        quartile = (clean[3 * len(clean) // 4] - clean[len(clean) // 4]) / 1.349
        median = clean[len(clean) // 2]
        doubled = sum(1 for energy in clean if energy > 1.5 * median)
        rows.append([f"{rate:,.0f}", offered, len(pulses), f"{100 * (len(pulses) - len(clean)) / len(pulses):.1f}",
                     len(clean), median, f"{2.3548 * quartile:.0f}", f"{100 * doubled / len(clean):.1f}"])
    intro = (f"Pulses of 100 ADC units step height at random (Poisson) times, with the {RISE:.0f}-sample rise and "
             f"{DECAY:.0f}-sample decay of the resolution figure, noise 1 ADC unit rms, {count:,} samples a row. "
             f"The trapezoid is shorter for high rates: rise {rise}, flat top {flat}, pole-zero {pole_zero}, shift "
             f"{shift}, gain {gain} (100 energy units per ADC unit), peak {settings.peak}, inspection interval "
             f"{settings.pileup}, slope threshold {settings.pulse_threshold}, restorer weight {settings.bl_weight} "
             f"and hold-off {settings.bl_holdoff}. The FWHM of the unflagged peak is taken from its interquartile "
             "range (2.355 IQR / 1.349), so the tail of unresolved pairs does not enter it.")
    summary = ("Every detected pulse gives an event, so events fall short of the offered pulses only by pairs that "
               "the slope filter does not resolve. Those pairs stay unflagged with about twice the energy (last "
               "column), at the rate that Poisson arrivals put two pulses within the filter's dead time. The "
               "flagged fraction is the share of pulses with a neighbour within the inspection interval. The median lies "
               "0.4 % below 10,000 because a 16-sample flat top does not cover the whole rise of these pulses "
               "(a flat top of 32 gives 9,984 at 10,000 counts/s).")
    header = ["rate (counts/s)", "pulses", "events", "flagged (%)", "unflagged", "median energy", "peak FWHM",
              "unflagged above 1.5 x median (%)"]
    return intro, header, rows, summary


def detection(count=400_000):
    discriminator = DiscriminatorSettings(fast_length=2, bl_shift=8, holdoff=64, threshold=20)
    rows = []
    for decay, rate in ((40.0, 250e3), (4000.0, 10e3), (4000.0, 250e3)):
        source = PulseSource(count=count, rate=rate / SAMPLE_RATE, amplitude=100.0, rise=RISE, decay=decay,
                             baseline=-500.0, noise=2.0, seed=3)
        signal = generate(source)
        trace = discriminate(signal.samples, discriminator)
        slope = detect(trace.moving_sum, discriminator.fast_length, 10)
        pulses = sum(1 for t in signal.times if t >= 1024)
        rows.append([f"{decay:.0f}", f"{rate:,.0f}", pulses, len(trace.crosses()), len(slope.crosses())])
    intro = ("Pulses of 100 ADC units at random (Poisson) times, noise 2 ADC units rms, for 400,000 samples. The "
             "discriminator has a moving sum of 4, baseline shift 8, hold-off 64 and threshold 20. The slope filter "
             "of the pulse channel uses the same moving sum with threshold 10. Only pulses after the 1,024-sample "
             "settling time are counted.")
    summary = (f"With a short decay both count nearly every pulse. With a 4,000-sample (50 us) preamplifier tail the "
               f"discriminator, whose fast filter is a level above a held baseline, gives {rows[1][3]} crosses for "
               f"{rows[1][2]} pulses at 10,000 counts/s, because noise carries the fast filter across the threshold "
               f"again and again while the tail decays through it, and {rows[2][3]} cross for {rows[2][2]} pulses at 250,000 counts/s, because "
               "the piled-up tails never fall below the threshold. The discriminator has no hysteresis, and its "
               "baseline is held while it is above the threshold. The slope filter counts the pulses in both cases, "
               "less those closer than its dead time. The trigger-out pin follows the discriminator in both images.")
    header = ["decay (samples)", "rate (counts/s)", "pulses", "discriminator crosses", "slope-filter pulses"]
    return intro, header, rows, summary


FIGURES = {
    "resolution": (resolution, "Energy resolution against noise"),
    "pileup": (pileup, "Pile-up flag against pulse separation"),
    "throughput": (throughput, "List-mode throughput against rate"),
    "waveform": (waveform_loss, "Waveform loss at 800 triggers/s"),
    "detection": (detection, "Pulse detection on preamplifier tails"),
}


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m snowpack_model.figures")
    parser.add_argument("figures", nargs="*", help=f"any of {', '.join(FIGURES)}, all when none is given")
    parser.add_argument("--output", help="also write the record to this file")
    arguments = parser.parse_args(argv)
    for name in arguments.figures:
        if name not in FIGURES:
            parser.error(f"unknown figure {name}")
    names = arguments.figures or list(FIGURES)

    command = "PYTHONPATH=model python3 -m snowpack_model.figures" + "".join(f" {n}" for n in arguments.figures)
    if arguments.output:
        command += f" --output {arguments.output}"
    sections = []
    for name in names:
        function, title = FIGURES[name]
        start = time.perf_counter()
        intro, header, rows, summary = function()
        elapsed = time.perf_counter() - start
        lines = [title, "-" * len(title), "", intro, "", f".. table:: {title}", ""]
        lines += ["   " + line for line in table(header, rows)]
        lines += ["", summary, "", f"The figure took {elapsed:.0f} s.", ""]
        print("\n".join(lines), flush=True)
        sections += lines
    if arguments.output:
        title = "Reference model figures"
        with open(arguments.output, "w") as out:
            out.write(f".. generated by {command}\n\n{title}\n{'=' * len(title)}\n\n")
            out.write(f"The figures were made by ``{command}`` on Python {platform.python_version()}. Every "
                      "input is seeded, so the same command gives the same tables.\n\n")
            out.write("\n".join(sections))
    return 0


if __name__ == "__main__":
    sys.exit(main())
