import os
from dataclasses import replace

from snowpack_model import DiscriminatorSettings
from snowpack_model.formats import PacketHeader

import toplib
from toplib import NO_WAIT, OPTIONAL, RESEND, SILENT, Script, address, read_op, wait_running, write_op
from test_top_trigger import PHASES
from pulse_toplib import (MARGIN, PulseSetup, Session, channel_address, decode_stream, pulse_address,
                          pulse_stimulus, shaping, simulate, window_requests)

COUNT = 9000
# channel: (sample, step height) of each pulse; pairs closer than the inspection interval pile up, channel 5
# reaches the converter's rail, channel 11 is negative and channel 13 has list mode off
PULSES = {
    0: [(600, 700), (2100, 1500), (2160, 800), (5000, 400)],
    2: [(900, 1200), (3300, 600), (6400, 2000)],
    5: [(1300, 900), (4200, 12000), (7300, 500)],
    7: [(1700, 800), (2500, 800), (2530, 700), (6000, 1000)],
    8: [(750, 1000), (3700, 1800), (6800, 600)],
    10: [(1100, 700), (2800, 1400), (2890, 900), (5600, 1200)],
    11: [(1500, 900), (4600, 700), (7600, 1100)],
    13: [(1900, 1000), (4900, 800), (7000, 1500)],
    15: [(2300, 1300), (5300, 700), (8000, 900)],
}
NEGATIVE = (11,)
BUSY = tuple(sorted(PULSES))
BUSY_MASK = sum(1 << c for c in BUSY)
FILLING_CHANNEL = 10
READ_CHANNEL = 5
# the bin of channel 5's pulse at the converter's rail
FILLED_BIN = 807
LOSS_DUMP = 0x8421
THRESHOLD_CHANNEL = 2
GAIN_CHANNEL = 8
# a reset in mid-traffic falls at this sample of the stimulus, after most of its pulses
CUT_SAMPLE = 6500
UNIT_CUT_SAMPLE = 8500
# requests sent one after another across the unit reset, the first ones dropped
UNIT_PROBES = 12
# a packet leaves at the latest 64 us after its first word
QUIET = 80
ARM = 1
LOSS_CAUSES = 0x1E
PROC_SOFT = 1 << 9
CAPTURE_SOFT = 1 << 10
SOFT_RESET = address("clocks", "soft_reset")
BUS_ERRORS = address("ident", "bus_errors")
SCRATCH = address("ident", "scratch")
FILLED = pulse_address("window_bins") + 4 * FILLED_BIN
# soft resets of the epochs after the loss: name, bit, epoch cause
RESETS = [("proc", 2, PROC_SOFT), ("cap_l", 0, CAPTURE_SOFT), ("cap_r", 1, CAPTURE_SOFT)]
# the reads repeated across the release of a reset, by domain
STRADDLE = [("proc", channel_address(0, "pulses")), ("proc", FILLED), ("cap_l", address("capture", "left_lane")),
            ("cap_r", address("capture", "right_lane")), ("sys", channel_address(5, "shaping"))]
# Requests sent without waiting for their responses run back to back in the unit, so the release falls
# between two reads of one sequence. Four of this size fit the receive buffer.
STRADDLE_REQUESTS = 4
STRADDLE_ROUNDS = 18
STATUS_OF = {"proc": channel_address(0, "pulses"), "cap_l": address("capture", "left_lane"),
             "cap_r": address("capture", "right_lane")}
REARM_DUMP = 0x0003


def realignments():
    """alignments of the run: the first, the loss, three soft resets and further losses to make up the count"""
    return max(5, int(os.environ.get("TOP_REALIGNMENTS", "5")))


def pulse_setup():
    discriminator = [DiscriminatorSettings(threshold=120, polarity=int(c in NEGATIVE)) for c in range(16)]
    pulse = [shaping(100, 20, 4) for _ in range(16)]
    pulse[2] = shaping(40, 8, 8, cfd_delay=3, cfd_fraction=64)
    pulse[5] = shaping(200, 40, 3, hist_pileup=1)
    pulse[7] = shaping(60, 12, 6, pileup=0)
    pulse[8] = shaping(100, 20, 4, cfd_fraction=200)
    pulse[10] = shaping(150, 30, 5, hist_pileup=1, cfd_delay=5)
    pulse[11] = shaping(80, 16, 4, bl_weight=256)
    pulse[15] = shaping(300, 100, 2, cfd_fraction=255)
    return PulseSetup(discriminator, pulse, list_mode=0xFFFF & ~(1 << 13))


def after_loss_setup(setup):
    """the settings written while the sample clock was lost"""
    pulse = list(setup.pulse)
    pulse[THRESHOLD_CHANNEL] = replace(pulse[THRESHOLD_CHANNEL], pulse_threshold=140)
    pulse[GAIN_CHANNEL] = replace(pulse[GAIN_CHANNEL], gain=pulse[GAIN_CHANNEL].gain * 5 // 4)
    return replace(setup, pulse=pulse)


def count_reads():
    names = ("merged", "merge_lost", "written", "refused", "aborted", "dumps", "dumps_refused")
    words = sum((read_op(pulse_address(name)) for name in names), [])
    for channel in BUSY:
        words += sum((read_op(channel_address(channel, name)) for name in ("pulses", "events", "piled_up",
                                                                           "queue_lost")), [])
    return words


def straddle_reads():
    return sum((read_op(where) for _, where in STRADDLE), []) * STRADDLE_ROUNDS


def stimulus_wait(samples):
    return (MARGIN + samples) * 0.0125


def soft_reset(s, tags, name, bit, phase):
    """a soft reset alone in mid-traffic, held at another converter phase, and reads across its release"""
    reset = tags["resets"][name] = {}
    if name == "proc":
        tags["dump"] = s.write(pulse_address("histogram_dump"), BUSY_MASK)
        s.wait_us(60)
    else:
        s.inject(MARGIN)
        s.wait_us(stimulus_wait(CUT_SAMPLE))
    reset["set"] = s.request(write_op(SOFT_RESET, 1 << bit) + read_op(STATUS_OF[name])
                             + write_op(channel_address(1, "threshold"), 150)
                             + read_op(channel_address(1, "threshold")) + read_op(BUS_ERRORS))
    s.phase(0, phase[0])
    s.phase(1, phase[1])
    s.wait_us(10)
    reset["held"] = s.request(read_op(channel_address(0, "pulses")) + read_op(FILLED) + read_op(STATUS_OF["cap_l"])
                              + read_op(STATUS_OF["cap_r"]) + read_op(pulse_address("histogram_status"))
                              + read_op(address("clocks", "status")))
    s.wait_us(10)
    reset["straddle"] = [s.request(write_op(SOFT_RESET, 0) + straddle_reads(), flags=NO_WAIT, prefix="clear")]
    reset["straddle"] += [s.request(straddle_reads(), flags=NO_WAIT, prefix="straddle")
                          for _ in range(STRADDLE_REQUESTS - 1)]
    s.wait_us(150)
    reset["resumed"] = wait_running(s)
    return reset


def run_script(count):
    s = Script()
    setup = pulse_setup()
    later = after_loss_setup(setup)
    session = Session(s, setup)
    tags = {"resets": {}, "windows": []}
    session.start()
    s.phase(0, PHASES[0][0])
    s.phase(1, PHASES[0][1])
    session.arm()
    tags["windows"].append((session.tags["arm"], session.tags["armed"]))

    # epoch 0: list mode, the window while one histogram fills and after, the counts
    s.inject(MARGIN)
    s.wait_us(stimulus_wait(3000))
    tags["filling"] = window_requests(s, FILLING_CHANNEL, 0, 362)
    s.quiet(QUIET, 800)
    tags["window"] = window_requests(s, READ_CHANNEL)
    tags["counts"] = s.request(count_reads(), prefix="counts")

    # the sample clock stops while dumps are written, and settings are written while it is lost
    tags["loss_dump"] = s.write(pulse_address("histogram_dump"), LOSS_DUMP)
    s.wait_us(40)
    tags["stop"] = s.sample_clock(False)
    tags["pending"] = s.request(write_op(channel_address(THRESHOLD_CHANNEL, "pulse_threshold"),
                                         later.pulse[THRESHOLD_CHANNEL].pulse_threshold)
                                + read_op(channel_address(0, "pulses"))
                                + write_op(channel_address(GAIN_CHANNEL, "gain"), later.pulse[GAIN_CHANNEL].gain)
                                + read_op(BUS_ERRORS))
    s.phase(0, PHASES[1][0])
    s.phase(1, PHASES[1][1])
    s.wait_us(30)
    tags["during"] = s.request(read_op(channel_address(0, "pulses")) + read_op(FILLED)
                               + read_op(pulse_address("histogram_status")) + read_op(address("clocks", "loss_flags"))
                               + read_op(channel_address(THRESHOLD_CHANNEL, "pulse_threshold")) + read_op(BUS_ERRORS))
    s.wait_us(20)
    restart = s.sample_clock(True)
    tags["resumed"] = wait_running(s)
    tags["windows"].append((restart, tags["resumed"]))
    tags["first"] = s.request(read_op(channel_address(THRESHOLD_CHANNEL, "pulse_threshold"))
                              + read_op(channel_address(GAIN_CHANNEL, "gain"))
                              + read_op(channel_address(5, "shaping")) + read_op(channel_address(0, "pulses"))
                              + read_op(FILLED))
    tags["window_after_loss"] = window_requests(s, FILLING_CHANNEL)
    s.request(write_op(pulse_address("window"), READ_CHANNEL))

    # epoch 1 with those settings and its counts from the release on
    s.inject(MARGIN)
    s.wait_us(stimulus_wait(COUNT))
    s.quiet(QUIET, 800)
    tags["counts_after"] = s.request(count_reads(), prefix="counts")

    # epochs 2 to 4 start at the soft resets of processing, in the dumps of epoch 1, and of each capture side
    for index, (name, bit, _) in enumerate(RESETS):
        reset = soft_reset(s, tags, name, bit, PHASES[2 + index])
        tags["windows"].append((reset["straddle"][0], reset["resumed"]))

    # further losses for a longer trigger-out sweep
    for left, right in PHASES[5:count]:
        s.inject(MARGIN)
        s.wait_us(stimulus_wait(COUNT))
        s.quiet(QUIET, 800)
        s.sample_clock(False)
        s.phase(0, left)
        s.phase(1, right)
        s.wait_us(20)
        restart = s.sample_clock(True)
        tags["windows"].append((restart, wait_running(s)))

    # the transmit reset alone in mid-stimulus, then the rest of the stimulus
    s.inject(MARGIN)
    s.wait_us(stimulus_wait(3000))
    tags["tx_set"] = s.request(write_op(SOFT_RESET, 0x10), flags=SILENT, timeout_us=30)
    tags["tx_clear"] = s.request(write_op(SOFT_RESET, 0x00), flags=NO_WAIT)
    s.wait_us(20)
    s.drop()
    tags["tx_retry"] = s.request([], flags=RESEND)
    tags["tx_after"] = s.request(read_op(SOFT_RESET) + read_op(SCRATCH) + read_op(channel_address(0, "pulses")))
    s.wait_us(stimulus_wait(COUNT) - 3000 * 0.0125)
    s.quiet(QUIET, 800)
    tags["totals"] = s.request(read_op(address("clocks", "loss_count")) + read_op(address("clocks", "epoch"))
                               + read_op(address("dma", "skips")) + read_op(BUS_ERRORS)
                               + read_op(pulse_address("aborted")) + read_op(pulse_address("dumps"))
                               + read_op(pulse_address("dumps_refused")) + read_op(address("clocks", "last_cause")))

    # arm cleared and set again while two dumps stream
    tags["rearm_dump"] = s.write(pulse_address("histogram_dump"), REARM_DUMP)
    s.wait_us(60)
    tags["disarm"] = s.write(address("acquisition", "control"), 0)
    tags["rearm"] = s.write(address("acquisition", "control"), 1)
    tags["rearmed"] = s.poll(address("acquisition", "state"), 0x3, 0x3, 200)
    tags["windows"].append((tags["rearm"], tags["rearmed"]))
    s.quiet(QUIET, 800)

    # the unit reset in mid-stimulus and the accesses right after it
    s.inject(MARGIN)
    s.wait_us(stimulus_wait(UNIT_CUT_SAMPLE))
    tags["unit_reset"] = s.request(write_op(address("ident", "reset"), 1), flags=NO_WAIT)
    tags["unit_probe"] = []
    for _ in range(UNIT_PROBES):
        tags["unit_probe"].append(s.request(read_op(SCRATCH) + read_op(channel_address(5, "shaping"))
                                            + read_op(pulse_address("list_mode")), flags=NO_WAIT, prefix="probe"))
        s.wait_us(0.5)
    s.wait_us(4)
    tags["unit_after"] = s.request(read_op(SCRATCH) + read_op(channel_address(5, "shaping"))
                                   + read_op(channel_address(12, "gain")) + read_op(pulse_address("list_mode"))
                                   + read_op(address("acquisition", "control")) + read_op(address("acquisition", "state"))
                                   + read_op(address("dma", "fill")) + read_op(pulse_address("written"))
                                   + read_op(BUS_ERRORS) + read_op(FILLED) + read_op(channel_address(0, "pulses")))
    tags["unit_proc"] = s.poll(FILLED, 0, 0, 200)
    tags["unit_bins"] = s.request(write_op(pulse_address("window"), READ_CHANNEL) + read_op(FILLED)
                                  + read_op(channel_address(0, "pulses")) + read_op(pulse_address("histogram_status")))

    # the receive reset alone: its own request runs whole and is answered, and nothing is taken after it
    tags["rx_set"] = s.request(write_op(SOFT_RESET, 0x08) + write_op(SCRATCH, 0xDEAD0001) + read_op(SCRATCH),
                               flags=OPTIONAL, timeout_us=30)
    tags["rx_after"] = [s.request(read_op(SCRATCH), flags=SILENT, timeout_us=30) for _ in range(2)]
    return s, session, tags, setup, later


def run_stimulus():
    return pulse_stimulus(PULSES, COUNT, negative=NEGATIVE)


def pulse_run(count=None):
    """one simulation shared by the list-mode, histogram, loss, reset and trigger-out tests"""
    count = count or realignments()
    script, session, tags, setup, later = run_script(count)
    stimulus = run_stimulus()
    log = simulate("run", script, stimulus, timeout=1800 + 300 * count)
    return log, session, tags, setup, later, stimulus


def image_script():
    s = Script()
    s.wait_us(15)
    tags = {"open": s.open(0x4003)}
    tags["ident"] = s.request(read_op(address("ident", "variant")) + read_op(address("ident", "image_select"))
                              + read_op(address("ident", "magic")), port=0x4003)
    tags["own"] = s.request(write_op(address("ident", "image_select"), 0x5EB00001)
                            + read_op(address("ident", "image_select")), port=0x4003)
    tags["other_value"] = s.request(write_op(address("ident", "image_select"), 0x5EB00002), port=0x4003)
    s.wait_us(5)
    tags["image"] = s.request(write_op(address("ident", "image_select"), 0x5EB00000), port=0x4003)
    s.wait_us(10)
    return s, tags


def image_run(slot):
    """the pulse image as the configuration engine loaded it from a slot"""
    script, tags = image_script()
    log = simulate("image", script, toplib.quiet_stimulus(), plusargs=(f"flash_running={slot:x}",))
    return log, tags


# analysis of the shared run

def epoch_injects(log, count):
    """the stimulus of every epoch, one each"""
    assert len(log.injects) == count + 1, f"{len(log.injects)} stimuli in the run"
    return [[inject] for inject in log.injects]


def epoch_setups(setup, later, count):
    """settings of every epoch; channel 1's threshold is written at each soft reset"""
    reset = replace(later, discriminator=[later.discriminator[0], replace(later.discriminator[1], threshold=150)]
                    + list(later.discriminator[2:]))
    return [setup, later] + [reset] * count


def step_time(log, tag):
    return log.steps[tag]


def split_stream(log, tags):
    """records and resynchronizations of the host before the re-arm test, and from it on"""
    boundary = step_time(log, tags["rearm_dump"])
    first = next((i for i, (time, _) in enumerate(log.packets) if time >= boundary), len(log.packets))
    records, resyncs, pending = decode_stream(log.packets)
    early = [r for r in records if r.packet < first], [r for r in resyncs if r[1] < first]
    late = [r for r in records if r.packet >= first], [r for r in resyncs if r[1] >= first]
    # the stream before the test ends between two records
    whole = first == len(log.packets) or PacketHeader.decode(log.packets[first][1]).first_record == 0
    return early + (whole,), late, pending
