import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys

MODEL = pathlib.Path(__file__).resolve().parents[1]
WORK = MODEL.parent / "build" / "pymodel" / "mutants"

# each mutant breaks one formula or rule, and every test must fail under at least one
MUTANTS = [
 ("discriminator.py", "moving -= v[n - length]", "moving -= v[n - length + 1] if n - length + 1 < n else 0"),
 ("discriminator.py", "(moving >> shift) - previous_b", "(moving >> shift) - previous_b - 1"),
 ("discriminator.py", "(moving >> shift) - previous_b", "(moving >> shift) - b"),
 ("discriminator.py", "settle = n < SETTLE", "settle = n < SETTLE - 1"),
 ("discriminator.py", "f >= settings.threshold", "f > settings.threshold"),
 ("discriminator.py", "update = settle or (not cross and hold == 0)", "update = settle or not cross"),
 ("discriminator.py", "accumulator += ((vn << 16) - accumulator) >> k", "accumulator += ((vn << 16) - accumulator) >> (k + 1)"),
 ("discriminator.py", "hold = settings.holdoff", "hold = settings.holdoff + 1"),
 ("discriminator.py", "cross = above and not previous_above", "cross = above"),
 ("discriminator.py", "rearm = settings.threshold >> 1", "rearm = settings.threshold"),
 ("discriminator.py", "rearm = settings.threshold >> 1", "rearm = (settings.threshold >> 1) - 1"),
 ("pulse_vectors.py", "value = value << 32 | word", "value = value << 31 | word"),
 ("discriminator.py", "previous_above and f >= rearm", "f > rearm"),
 ("discriminator.py", "v = [-x for x in samples] if settings.polarity else list(samples)", "v = list(samples)"),
 ("discriminator.py", "accumulator = v[0] << 16 if count else 0", "accumulator = 0"),
 ("discriminator.py", "(multiply(fast[n], fraction) >> 8)", "(multiply(fast[n], fraction) >> 7)"),
 ("discriminator.py", "(fast[n - delay] if n >= delay else 0)", "(fast[n - delay + 1] if n >= delay else 0)"),
 ("discriminator.py", "before > 0 and after <= 0", "before > 0 and after < 0"),
 ("discriminator.py", "min(1023, (before << 10)", "min(1024, (before << 10)"),
 ("discriminator.py", "(before << 10) // (before - after)", "(before << 9) // (before - after)"),
 ("discriminator.py", "range(cross + 1, cross + CFD_SEARCH + 1)", "range(cross + 1, cross + CFD_SEARCH)"),
 ("discriminator.py", "if mask >> channel & 1:", "if True:"),
 ("discriminator.py", 'check_range("bl_shift", self.bl_shift, 4, 15)', 'check_range("bl_shift", self.bl_shift, 3, 15)'),
 ("discriminator.py", "check_samples(samples)", "pass"),
 ("discriminator.py", "return CfdResult(cross, None, 0, cross + CFD_SEARCH)", "return CfdResult(cross, None, 0, cross + CFD_SEARCH - 1)"),
 ("discriminator.py", "        if z >= len(c):\n            return CfdResult(cross, None, 0, None)\n", ""),
 ("waveform.py", "if found.done is None:", "if False:"),
 ("pulse.py", "if done >= count:", "if done > count:"),
 ("common.py", "return (high * b << 17) + low * b", "return (high * b << 16) + low * b"),
 ("common.py", "high, low = a >> 17, a & 0x1FFFF", "high, low = a >> 17, a & 0xFFFF"),
 ("testbench.py", "samples[channel].append(to_signed(value >> (14 * channel), 14))", "samples[channel].append(to_signed(value >> (14 * channel), 13))"),
 ("testbench.py", 'None if sample == "None" else int(sample)', 'int(sample) if sample.isdigit() else 0'),
 ("testbench.py", "trig=trigger_out([trace.cross for trace in run.traces], trigger_mask),", ""),
 ("testbench.py", 'f"{to_unsigned(int(values[n]), bits):0{(bits + 3) // 4}x}"', 'f"{to_unsigned(int(values[n]), bits):0{bits // 4}x}"'),
 ("waveform.py", "n - loaded[channel] < window", "n - loaded[channel] <= window"),
 ("waveform.py", "            loaded = [None] * CHANNELS\n    return fires", "    return fires"),
 ("waveform.py", "if settings.coinc_mask >> c & 1]", "]"),
 ("waveform.py", '.count("1") >= settings.multiplicity', '.count("1") > settings.multiplicity'),
 ("waveform.py", "settings.multiplicity and n >= arm", "settings.multiplicity"),
 ("waveform.py", "readout = participants if settings.readout_self else settings.readout_mask", "readout = participants"),
 ("waveform.py", "n - b.since >= pretrigger", "n - b.since >= 0"),
 ("waveform.py", "buffer.end = n + record_length - pretrigger", "buffer.end = n + record_length - pretrigger + 1"),
 ("waveform.py", "                if not self._live_or_post():\n                    self._make_live(sample)", "                pass"),
 ("waveform.py", "        if all(state[c].can_accept", "        if any(state[c].can_accept"),
 ("waveform.py", "start = n - setting.pretrigger", "start = n - setting.pretrigger + 1"),
 ("waveform.py", "maximum - minimum < setting.zs_threshold", "maximum - minimum <= setting.zs_threshold"),
 ("waveform.py", "if n - window < s <= n]", "if n - window <= s <= n]"),
 ("waveform.py", "record.cfd_offset = found.zero - n", "record.cfd_offset = found.zero + 1 - n"),
 ("waveform.py", "timestamp=(n - arm) & TIMESTAMP_MASK", "timestamp=n & TIMESTAMP_MASK"),
 ("waveform.py", "self.buffers[0].since = arm", "self.buffers[0].since = 0"),
 ("waveform.py", "if sample is not None and sample <= buffer.end:", "if False:"),
 ("waveform.py", "if sample is not None and sample <= buffer.end:", "if sample is not None and sample < buffer.end:"),
 ("waveform.py", "start += words * self.samples_per_word", "start += words * self.samples_per_word * 3"),
 ("waveform.py", "if stop > count:", "if stop > count + 1:"),
 ("pulse.py", "rise + flat > SHAPING_LIMIT", "rise + flat > SHAPING_LIMIT + 1"),
 ("pulse.py", "if rise < 1 or", "if rise < 0 or"),
 ("pulse.py", "self.rise, self.flat = rise, flat", "pass"),
 ("pulse.py", "delayed(e, rise + flat)", "delayed(e, rise + flat + 1)"),
 ("pulse.py", "delayed(v, rise)", "delayed(v, rise + 1)"),
 ("pulse.py", "(pn << 8) + multiply(pole_zero, dn)", "(pn << 7) + multiply(pole_zero, dn)"),
 ("pulse.py", "clamp(t, -limit, limit - 1)", "clamp(t, -limit, limit)"),
 ("pulse.py", "multiply(t, gain) >> 16", "multiply(t, gain) >> 15"),
 ("pulse.py", "t = value >> shift", "t = value >> (shift + 1) if shift else value"),
 ("pulse.py", "if n < PULSE_SETTLE:", "if n < 16:"),
 ("pulse.py", "y[n - LOOKAHEAD] if n >= LOOKAHEAD else 0", "y[n]"),
 ("pulse.py", "clamp(delayed_y - (older >> 16), -STEP_LIMIT, STEP_LIMIT - 1)", "delayed_y - (older >> 16)"),
 ("pulse.py", "step = clamp(delayed_y - (older >> 16)", "step = clamp(delayed_y - (state >> 16)"),
 ("pulse.py", "if not above[n] and hold == 0:", "if not above[n]:"),
 ("pulse.py", "(a - b) >> fast_length", "(a - b)"),
 ("pulse.py", "delayed(moving_sum, length)", "delayed(moving_sum, length + 1)"),
 ("pulse.py", "n >= SETTLE and k >= threshold", "k >= threshold"),
 ("pulse.py", "abs(other - s) < settings.pileup", "abs(other - s) <= settings.pileup"),
 ("pulse.py", "last_rail[t] > t - span", "last_rail[t] >= t - span"),
 ("pulse.py", "or shaping.top_clamped[t]", ""),
 ("pulse.py", "raw > ENERGY_MAX", "raw > ENERGY_MAX + 1"),
 ("pulse.py", "if s < arm or s < PULSE_SETTLE:", "if s < arm or s < PULSE_SETTLE - 1:"),
 ("pulse.py", "if s < arm or", "if"),
 ("pulse.py", "energy >> BIN_SHIFT", "energy >> 4"),
 ("pulse.py", "min(COUNT_MAX, bins[pulse.histogram_bin] + 1)", "bins[pulse.histogram_bin] + 1"),
 ("pulse.py", "if settings.hist_pileup or not pileup else None", "if True else None"),
 ("pulse.py", "stamp = timing.zero if timing.valid else s", "stamp = s"),
 ("pulse.py", "(shaping.base[t] >> 16)", "(shaping.base[t] >> 15)"),
 ("pulse.py", "max(peak, settings.pileup - 1, CFD_SEARCH)", "max(peak, settings.pileup - 1, CFD_SEARCH + 1)"),
 ("pulse.py", "shift = max(0, min(31, (top // scale).bit_length() - 1))", "shift = max(0, min(31, (top // scale).bit_length()))"),
 ("pulse.py", "energy = clamp(raw, 0, ENERGY_MAX)", "energy = clamp(raw, -1, ENERGY_MAX) & 0xFFFF"),
 ("pulse.py", "t = s + peak", "t = s + peak + 1"),
 ("pulse.py", "cfd_signal(slope.slope,", "cfd_signal(trace.fast,"),
 ("pulse.py", "histograms = [list(h) for h in histograms] if histograms else", "histograms ="),
 ("formats.py", "return code >> 7, code & 0x7F", "return code >> 6, code & 0x7F"),
 ("formats.py", "return to_signed(lane0 << 7 | lane1, 14)", "return to_signed(lane0 << 6 | lane1, 14)"),
 ("formats.py", "FRAME_WORD = 0b1111000", "FRAME_WORD = 0b1110000"),
 ("formats.py", "return [wire_sample(codes[i], above[i]) << 16 | wire_sample(codes[i + 1], above[i + 1])", "return [wire_sample(codes[i + 1], above[i + 1]) << 16 | wire_sample(codes[i], above[i])"),
 ("formats.py", "return to_unsigned(x, 14) | int(bool(above)) << 14", "return to_unsigned(x, 14) | int(bool(above)) << 15"),
 ("formats.py", "put(self.pretrigger, 25, 13)", "put(self.pretrigger, 24, 12)"),
 ("formats.py", "put(to_unsigned(self.cfd_offset, 8), 31, 24) | put(self.cfd_fraction, 23, 14)", "put(to_unsigned(self.cfd_offset, 8), 31, 24) | put(self.cfd_fraction, 22, 13)"),
 ("formats.py", "length = 4 + len(body)", "length = 3 + len(body)"),
 ("formats.py", "| put(int(self.pileup), 19, 19)", "| put(int(self.pileup), 16, 16)"),
 ("formats.py", "put(self.energy, 31, 16) | put(self.cfd_fraction, 15, 6)", "put(self.energy, 31, 16) | put(self.cfd_fraction, 15, 5)"),
 ("formats.py", "return [record_header(TYPE_HISTOGRAM, HISTOGRAM_BINS + 2), put(channel, 31, 28)]", "return [record_header(TYPE_HISTOGRAM, HISTOGRAM_BINS + 1), put(channel, 31, 28)]"),
 ("formats.py", "return [record_header(TYPE_SKIP, length)] + [0] * (length - 1)", "return [record_header(TYPE_SKIP, length)] + [0] * length"),
 ("formats.py", "if length < 1:\n        raise FormatError(\"a skip", "if length < 0:\n        raise FormatError(\"a skip"),
 ("formats.py", "self.epoch, put(self.cause, 31, 16)", "self.epoch, put(self.cause, 15, 0)"),
 ("formats.py", "STREAM_MAGIC = 0x5344", "STREAM_MAGIC = 0x5345"),
 ("formats.py", "put(self.first_record, 31, 16) | put(self.count, 15, 0)", "put(self.count, 31, 16) | put(self.first_record, 15, 0)"),
 ("formats.py", "inside = [b - begin for b in", "inside = [b for b in"),
 ("formats.py", "put(REGISTER_MAGIC, 31, 16) | put(VERSION, 15, 8) | int(self.open_session)", "put(REGISTER_MAGIC, 31, 16) | put(VERSION, 15, 8)"),
 ("formats.py", "if len(words) < 3 or words[0] >> 16 != REGISTER_MAGIC or field_value(words[0], 15, 8) != VERSION:", "if len(words) < 3 or field_value(words[0], 15, 8) != VERSION:"),
 ("formats.py", "if len(words) < 3 or words[0] >> 16 != REGISTER_MAGIC or field_value(words[0], 15, 8) != VERSION:", "if len(words) < 3 or words[0] >> 16 != REGISTER_MAGIC:"),
 ("formats.py", "if opcode == OP_INVALID or address % 4:", "if address % 4:"),
 ("formats.py", "if opcode == OP_INVALID or address % 4:", "if opcode == OP_INVALID or address % 2:"),
 ("formats.py", "            if position >= len(words):\n                return request, 1\n", "            if position >= len(words):\n                return request, 0\n"),
 ("formats.py", "if opcode == OP_BURST and length == 0:", "if False:"),
 ("formats.py", "if request.open_session and request.operations:", "if False:"),
 ("formats.py", "operation.result_words() for operation in request.operations) > PACKET_WORDS", "operation.result_words() for operation in request.operations) >= PACKET_WORDS"),
 ("formats.py", "length if opcode == OP_BURST else 0", "length"),
 ("formats.py", "put(VERSION, 15, 8) | (self.flags | 0x80)", "put(VERSION, 15, 8) | self.flags"),
 ("formats.py", "put(self.status, 31, 16) | put(len(self.results), 15, 0)]", "put(self.status, 31, 16)]"),
 ("formats.py", "        if kind == TYPE_LIST:\n            length = 4\n", ""),
 ("formats.py", "if channels != [c for c in range(16) if event.readout_set >> c & 1]:", "if False:"),
 ("formats.py", "if all(frame[offset + i * LANE_BITS", "if any(frame[offset + i * LANE_BITS"),
 ("formats.py", "if len(bins) != HISTOGRAM_BINS:", "if False:"),
 ("generator.py", "noise = random.Random(source.seed * 1_000_003 + 7)", "noise = random.Random()"),
 ("generator.py", "rng = random.Random(source.seed)", "rng = random.Random()"),
 ("generator.py", "code = math.floor(value + 0.5)", "code = math.floor(value)"),
 ("generator.py", "samples.append(min(SAMPLE_MAX, max(SAMPLE_MIN, code)))", "samples.append(min(SAMPLE_MAX, code))"),
 ("generator.py", "samples.append(min(SAMPLE_MAX, max(SAMPLE_MIN, code)))", "samples.append(max(SAMPLE_MIN, code))"),
 ("generator.py", "/ source.rate", "/ (2 * source.rate)"),
 ("generator.py", "math.sqrt(-2.0 * math.log(u))", "math.sqrt(-math.log(u))"),
 ("generator.py", "sign = -1.0 if source.polarity else 1.0", "sign = 1.0"),
 ("generator.py", "math.sin(2.0 * math.pi * n / source.drift_period)", "math.cos(2.0 * math.pi * n / source.drift_period)"),
 ("generator.py", "tail_fast += amplitudes[index] * math.exp(-age / source.rise)", "pass"),
 ("generator.py", "pick -= weight", "pick -= 2 * weight"),
 ("testbench.py", "<< (14 * channel)", "<< (16 * channel)"),
 ("testbench.py", "expected.above[n] << 16 | expected.cross[n]", "expected.above[n] << 15 | expected.cross[n]"),
 ("testbench.py", 'out.write(f"{channel} {index} {sample}\\n")', 'out.write(f"{channel} {sample}\\n")'),
 ("testbench.py", 'f"records = {len(expected.records)}"', 'f"records = {len(expected.words)}"'),
 ("testbench.py", "lines += settings_lines(name, item)", "pass"),
 ("testbench.py", "masks[n] |= 1 << channel", "masks[n] |= 1"),
 ("testbench.py", "dumps = [encode_histogram(channel, bins) for channel, bins in enumerate(run.histograms)]", "dumps = [encode_histogram(0, bins) for channel, bins in enumerate(run.histograms)]"),
]


def run(index):
    path, old, new = MUTANTS[index]
    target = WORK / f"m{index}"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(MODEL, target, ignore=shutil.ignore_patterns("__pycache__", ".pytest_cache"))
    source = target / "snowpack_model" / path
    text = source.read_text()
    if old not in text:
        return index, None, "pattern not found"
    source.write_text(text.replace(old, new, 1))
    process = subprocess.run([sys.executable, "-m", "pytest", "-q", "-rf", "-p", "no:cacheprovider", "tests"],
                             cwd=target, capture_output=True, text=True, timeout=300)
    failed = sorted({line.split(" - ")[0] for line in re.findall(r"^FAILED (\S+)", process.stdout, re.M)})
    lines = process.stdout.strip().splitlines()
    return index, failed, lines[-1] if lines else process.stderr[-200:]


def collected():
    process = subprocess.run([sys.executable, "-m", "pytest", "-q", "--collect-only", "-p", "no:cacheprovider",
                              "tests"], cwd=MODEL, capture_output=True, text=True)
    return [line for line in process.stdout.splitlines() if "::" in line]


def main():
    WORK.mkdir(parents=True, exist_ok=True)
    tests = collected()
    if not tests:
        print("no tests collected")
        return 1
    killed, survivors, broken = {}, [], []
    with concurrent.futures.ThreadPoolExecutor(6) as pool:
        results = sorted(pool.map(run, range(len(MUTANTS))))
    for index, failed, tail in results:
        path, old, new = MUTANTS[index]
        if failed is None:
            broken.append(index)
            print(f"m{index} {path}: pattern not found: {old[:60]!r}")
        elif not failed:
            survivors.append(index)
            print(f"m{index} {path}: survived {old[:60]!r} -> {new[:40]!r} ({tail})")
        for test in failed or []:
            killed.setdefault(test, []).append(index)
    never = [test for test in tests if test not in killed]
    for test in never:
        print(f"never failed: {test}")
    print(f"{len(MUTANTS)} mutants, {len(survivors)} survived, {len(broken)} not applied, "
          f"{len(tests)} tests, {len(never)} never failed")
    (WORK / "result.json").write_text(json.dumps({"killed": killed, "survivors": survivors}, indent=1))
    return 1 if survivors or broken or never else 0


if __name__ == "__main__":
    sys.exit(main())
