import argparse
import bisect
import math
import platform
import random
import statistics
import sys
import time

from .discriminator import SETTLE, DiscriminatorSettings, discriminate
from .generator import PulseSource, generate
from .pulse import PulseSettings, detect, energy_gain, pole_zero_coefficient, pulse_channel
from .waveform import DrainReadout, WaveformSettings, admit

SAMPLE_RATE = 80e6
DECAY = 4000.0
RISE = 4.0
AMPLITUDE = 1000.0
SCALE = 10
SHAPING_RISE = 200
SHAPING_FLAT = 40
DRAIN = 500e-6
PLAN_DRAIN = 470e-6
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
    rows = []
    losses = {}
    for drain, pretrigger, arrival in ((DRAIN, 2048, "periodic"), (DRAIN, 0, "Poisson"), (DRAIN, 2048, "Poisson"),
                                       (DRAIN, 4096, "Poisson"), (PLAN_DRAIN, 2048, "Poisson")):
        settings = [WaveformSettings(record_length=record, pretrigger=pretrigger)] * 16
        rng = random.Random(seed)
        period = SAMPLE_RATE / TRIGGER_RATE
        fires, t = [], float(record)
        for _ in range(triggers):
            t += period if arrival == "periodic" else -math.log(1.0 - rng.random()) * period
            fires.append((int(t), 0xFFFF))
        result = admit(fires, settings, 0, DrainReadout(drain * SAMPLE_RATE / words))
        lost = len(result.lost) / triggers
        error = math.sqrt(lost * (1 - lost) / triggers)
        losses[drain, arrival, pretrigger] = (lost, error)
        rows.append([f"{drain * 1e6:.0f}", pretrigger, arrival, triggers, len(result.lost), f"{100 * lost:.2f}",
                     f"{100 * error:.2f}"])
    intro = ("Triggers at 800/s are fed straight to the admission model, and each fires an event whose readout "
             "set is all 16 channels, every channel recording 4,096 samples. The readout is modelled as one event "
             "at a time, starting when the records are full and the previous event is drained, and releasing each "
             "channel's buffer once its record is read, in ascending channel order. A full 16-channel event (32,820 "
             f"words) drains in {DRAIN * 1e6:.0f} us, the drain that Specification, Sizes and margins (Event drain) "
             "derives for the SDRAM shared with a busy link. The last row uses the earlier estimate of "
             f"{PLAN_DRAIN * 1e6:.0f} us, 131,280 bytes at 280 MB/s. Both drain times are derived, not measured on "
             "the event builder.")
    periodic_lost = round(losses[DRAIN, "periodic", 2048][0] * triggers)
    poisson, error = losses[DRAIN, "Poisson", 2048]
    earlier, _ = losses[PLAN_DRAIN, "Poisson", 2048]
    summary = (f"Periodic triggers lose {periodic_lost} of {triggers} (required: none). Poisson triggers lose "
               f"{100 * poisson:.2f} % with a standard error of {100 * error:.2f} %, with whole events lost and "
               f"counted, against {100 * earlier:.2f} % with the {PLAN_DRAIN * 1e6:.0f} us drain. The pretrigger "
               "length does not change the loss, because a larger pretrigger fills the record, and so starts and "
               "ends the drain, earlier by the same number of samples that the next buffer then needs before it can "
               "take a trigger.")
    header = ["drain (us)", "pretrigger", "arrivals", "triggers", "lost", "loss (%)", "standard error (%)"]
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


def discriminate_without_rearm(samples, settings):
    """cross list of the earlier rule: above is f >= T, and the baseline holds while above and for holdoff after"""
    length = 1 << settings.fast_length
    accumulator = samples[0] << 16
    moving = hold = 0
    previous_above = False
    crosses = []
    for n, vn in enumerate(samples):
        moving += vn - (samples[n - length] if n >= length else 0)
        fast = (moving >> settings.fast_length) - (accumulator >> 16)
        settle = n < SETTLE
        above = not settle and fast >= settings.threshold
        if above and not previous_above:
            crosses.append(n)
        if settle or (not above and hold == 0):
            accumulator += ((vn << 16) - accumulator) >> settings.bl_shift
        hold = settings.holdoff if above else max(0, hold - 1)
        previous_above = above
    return crosses


REACH = 24


def found(times, crosses):
    """pulses followed by a cross within REACH samples of their start"""
    marked = set(crosses)
    return sum(1 for t in times if any(int(t) + d in marked for d in range(REACH)))


def stray(times, crosses):
    """crosses with no pulse start within REACH samples before them"""
    starts = sorted(int(t) for t in times)
    count = 0
    for cross in crosses:
        index = bisect.bisect_right(starts, cross) - 1
        if index < 0 or cross - starts[index] >= REACH:
            count += 1
    return count


def detection(count=400_000):
    discriminator = DiscriminatorSettings(fast_length=2, bl_shift=8, holdoff=64, threshold=20)
    rows = []
    for decay, rate in ((40.0, 250e3), (400.0, 100e3), (4000.0, 10e3), (4000.0, 50e3), (4000.0, 250e3),
                        (40000.0, 10e3)):
        source = PulseSource(count=count, rate=rate / SAMPLE_RATE, amplitude=100.0, rise=RISE, decay=decay,
                             baseline=-500.0, noise=2.0, seed=3)
        signal = generate(source)
        trace = discriminate(signal.samples, discriminator)
        before = discriminate_without_rearm(signal.samples, discriminator)
        slope = detect(trace.moving_sum, discriminator.fast_length, 10)
        pulses = [t for t in signal.times if t >= SETTLE]
        after = trace.crosses()
        rows.append([f"{decay:,.0f}", f"{rate:,.0f}", len(pulses), len(before), stray(signal.times, before),
                     found(pulses, before), len(after), stray(signal.times, after), found(pulses, after),
                     len(slope.crosses())])
    intro = ("Pulses of 100 ADC units at random (Poisson) times, noise 2 ADC units rms, for 400,000 samples. The "
             "discriminator has a moving sum of 4, baseline shift 8, hold-off 64 and threshold 20, so its re-arm "
             "level is 10. The columns before the re-arm give the earlier rule, in which ``above`` was the plain "
             "comparison with the threshold and the baseline was held while ``above`` was set and for the hold-off "
             f"after it. A pulse counts as found when a cross follows its start within {REACH} samples, and a cross "
             f"with no pulse start within {REACH} samples before it is counted as stray. The slope filter "
             "of the pulse channel uses the same moving sum with threshold 10. Only pulses after the 1,024-sample "
             "settling time are counted.")
    summary = (f"Without the re-arm, noise carried the fast filter across the threshold again and again while a "
               f"4,000-sample (50 us) tail decayed through it, which gave {rows[2][3]} crosses for {rows[2][2]} pulses "
               f"at 10,000 counts/s, {rows[2][4]} of them stray. At 250,000 counts/s the piled-up tails never fell "
               f"below the threshold, so the held baseline gave {rows[4][3]} cross for {rows[4][2]} pulses. With the "
               f"re-arm and the baseline free after the hold-off, the same inputs give {rows[2][6]} and {rows[4][6]} "
               f"crosses, and {sum(row[7] for row in rows)} cross in the whole table is stray, the one at the end of "
               "the settling time on a piled-up tail. Pulses that arrive before the fast filter of the previous one "
               "has fallen below the re-arm level give no cross, which is the remaining shortfall at high rates. With "
               f"a {rows[0][0]}-sample decay that costs {rows[0][5] - rows[0][8]} of the {rows[0][2]} pulses against "
               "the earlier rule, pulses that arrive while the fast filter of the previous one lies between the two "
               "levels. The "
               "slope filter counts nearly every pulse, less those closer than its own dead time. The trigger-out "
               "pin follows the discriminator in both images.")
    header = ["decay (samples)", "rate (counts/s)", "pulses", "crosses before re-arm", "stray before re-arm",
              "found before re-arm", "crosses", "stray", "found", "slope-filter pulses"]
    return intro, header, rows, summary


def tail_pairs(pairs=10, spacing=20_000):
    rows = []
    for separation in (100, 200, 400, 800, 1600, 3200, 6400):
        rng = random.Random(separation)
        times = []
        for k in range(pairs):
            start = 2000 + spacing * k + rng.random()
            times += [start, start + separation]
        heights = [1000.0, 100.0] * pairs
        source = PulseSource(count=2000 + spacing * pairs, times=tuple(times),
                             amplitude=lambda _, sizes=iter(heights): next(sizes), rise=RISE, decay=DECAY,
                             baseline=-500.0, noise=2.0, seed=separation)
        samples = generate(source).samples
        row = [separation]
        before = discriminate_without_rearm(samples, DiscriminatorSettings(fast_length=2, bl_shift=8, holdoff=64,
                                                                            threshold=20))
        row += [len(before), found(times[1::2], before)]
        for shift in (8, 6):
            crosses = discriminate(samples, DiscriminatorSettings(fast_length=2, bl_shift=shift, holdoff=64,
                                                                   threshold=20)).crosses()
            row += [len(crosses), found(times[1::2], crosses)]
        rows.append(row)
    intro = (f"Pairs of a pulse of 1000 ADC units and one of 100 after it, {pairs} pairs a row, {spacing:,} samples "
             f"between pairs, with the {RISE:.0f}-sample rise and {DECAY:.0f}-sample decay of the resolution figure "
             "and noise 2 ADC units rms. The discriminator settings are those of the detection figure, with "
             "baseline shift 8 and 6. Each row gives the crosses of all pulses and how many of the smaller pulses "
             "were found.")
    missed = sum(row[2] for row in rows)
    summary = (f"Without the re-arm {missed} of the {pairs * len(rows)} small pulses gave a cross, because the fast "
               "filter stayed above the threshold over the tail while the baseline was held, and the noise on the "
               "decaying tail gave many crosses of its own. With the re-arm the large pulse gives one cross, and the "
               "small pulse is found once the fast filter has fallen below the re-arm level, in every pair from "
               f"{first_found(rows, 4, pairs)} samples with baseline shift 8 and from {first_found(rows, 6, pairs)} "
               "samples with baseline shift 6.")
    header = ["separation (samples)", "crosses before re-arm", "found before re-arm", "crosses (k = 8)",
              "found (k = 8)", "crosses (k = 6)", "found (k = 6)"]
    return intro, header, rows, summary


def first_found(rows, column, pairs):
    """smallest separation from which every row finds all small pulses"""
    for index, row in enumerate(rows):
        if all(later[column] == pairs for later in rows[index:]):
            return row[0]
    return "none"


FIGURES = {
    "resolution": (resolution, "Energy resolution against noise"),
    "pileup": (pileup, "Pile-up flag against pulse separation"),
    "throughput": (throughput, "List-mode throughput against rate"),
    "waveform": (waveform_loss, "Waveform loss at 800 triggers/s"),
    "detection": (detection, "Pulse detection on preamplifier tails"),
    "pairs": (tail_pairs, "Pulse on the tail of a larger pulse"),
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
