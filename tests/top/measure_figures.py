"""Figures of the documents measured at the pins of the waveform image, outside make test:
python3 tests/top/measure_figures.py drain|transmit-reset|loss"""
import argparse
import math
import random
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent.parent / "model"))

from snowpack_model import CoincidenceSettings, WaveformSettings
from snowpack_model.waveform import DrainReadout, admit
from snowpack_model.formats import PacketHeader

from toplib import (OPTIONAL, RESEND, Script, Session, Setup, address, make_stimulus, simulate, trigger_rises,
                    write_op)

SAMPLE_NS = 12.5
PULSE = 8000
BUILDER = address("wave", "builder")
# state 5 is the records, state 0 with no event pending is idle
BUILDER_BUSY = (0xF, 5)
BUILDER_IDLE = (0x10F, 0)


def full_event_setup(pretrigger):
    if isinstance(pretrigger, (list, tuple)):
        waveform = [WaveformSettings(record_length=4096, pretrigger=value) for value in pretrigger]
    else:
        waveform = WaveformSettings(record_length=4096, pretrigger=pretrigger)
    return Setup(waveform=waveform,
                 coincidence=CoincidenceSettings(coinc_mask=0x0001, multiplicity=1, window=8, readout_mask=0xFFFF,
                                                 readout_self=0))


def drain_script(pretrigger):
    """one full event with the link idle, then a second one while the link streams the first"""
    s = Script()
    setup = full_event_setup(pretrigger)
    session = Session(s, setup)
    session.start()
    session.arm()
    tags = {}
    for name in ("idle", "streaming"):
        s.wait_us(70)
        s.inject()
        tags[name + "_busy"] = s.poll(BUILDER, *BUILDER_BUSY, 400)
        tags[name + "_done"] = s.poll(BUILDER, *BUILDER_IDLE, 800)
        s.wait_us(20)
    return s, session, tags, setup


def poll_window(log, tag):
    """a state began after the read of the last poll that missed it, which followed its send, and before the read
    of the first that found it, which followed its send by less than the shortest round trip"""
    responses = []
    for line in log.text.splitlines():
        parts = line.split()
        if parts[0] == "response" and parts[1].endswith("_poll"):
            responses.append((parts[1][:-5], int(parts[2]), int(parts[3])))
    shortest = min(latency for _, _, latency in responses)
    own = [(time, latency) for name, time, latency in responses if name == tag]
    (busy_time, busy_latency), (idle_time, idle_latency) = own[-2], own[-1]
    return busy_time - busy_latency, idle_time - idle_latency + shortest


def poll_reads(log, tag):
    for line in log.text.splitlines():
        parts = line.split()
        if parts[:2] == ["poll", tag]:
            return parts[2], int(parts[3]), int(parts[4]) if parts[2] == "done" else 0
    raise AssertionError(f"no poll {tag}")


def pretrigger_sets(arguments):
    """one pretrigger on every channel, or 16 drawn from a range for each seed"""
    for pretrigger in arguments.pretrigger:
        yield f"drain_{pretrigger}", pretrigger
    for seed in arguments.draw_seed:
        generator = random.Random(seed)
        yield f"drain_draw_{seed}", [generator.randint(*arguments.draw_range) for _ in range(16)]
    if arguments.channel_pretriggers:
        yield "drain_channels", arguments.channel_pretriggers


def drain(arguments):
    stimulus = make_stimulus({0: [PULSE]}, count=PULSE + 4200)
    for name, pretrigger in pretrigger_sets(arguments):
        script, session, tags, setup = drain_script(pretrigger)
        log = simulate(name, script, stimulus, timeout=7200)
        session.check_start(log)
        rises = [time for time, _ in trigger_rises(log)]
        run = f"pretriggers {pretrigger}" if isinstance(pretrigger, list) else f"pretrigger {pretrigger}"
        for index, name in enumerate(("idle", "streaming")):
            inject_ns = log.injects[index][3]
            rise_ns = next(t / 1000 for t in rises if t / 1000 > inject_ns)
            # last sample of the event, that of the record with the smallest pretrigger, at the converter's
            # sampling edge
            smallest = min(pretrigger) if isinstance(pretrigger, list) else pretrigger
            last_ns = rise_ns - arguments.latency_ns + (4096 - smallest - 1) * SAMPLE_NS
            state, done_ns, reads = poll_reads(log, tags[name + "_done"])
            start_ns = log.steps[tags[name + "_done"]]
            step_ns = (done_ns - start_ns) / max(reads, 1)
            early_ns, late_ns = poll_window(log, tags[name + "_done"])
            first_ns, seen_ns = poll_window(log, tags[name + "_busy"])
            print(f"{run} {name}: drain ended {(early_ns - last_ns) / 1000:.1f} to "
                  f"{(late_ns - last_ns) / 1000:.1f} us after the last sample, records written from "
                  f"{(first_ns - last_ns) / 1000:.1f} to {(seen_ns - last_ns) / 1000:.1f} us on")
            print(f"{run} {name}: drain ends {(done_ns - last_ns) / 1000:.1f} us after the "
                  f"last sample ({state}, {reads} polls, {step_ns / 1000:.2f} us apart), "
                  f"builder busy from {(log.polls[tags[name + '_busy']][1] - last_ns) / 1000:.1f} us, "
                  f"folder {log.folder}")


def transmit_reset_script(hold_us, delay_us, record_length, again):
    s = Script()
    setup = full_event_setup(64)
    setup.waveform = WaveformSettings(record_length=record_length, pretrigger=min(64, record_length))
    session = Session(s, setup)
    session.start()
    session.arm()
    tags = {}
    s.wait_us(70)
    s.inject()
    tags["busy"] = s.poll(BUILDER, *BUILDER_BUSY, 400)
    tags["done"] = s.poll(BUILDER, *BUILDER_IDLE, 800)
    s.wait_us(delay_us)
    tags["set"] = s.request(write_op(address("clocks", "soft_reset"), 1 << 4), flags=OPTIONAL, timeout_us=8,
                            prefix="tx_set")
    s.wait_us(hold_us)
    tags["clear"] = s.request(write_op(address("clocks", "soft_reset"), 0), flags=OPTIONAL, timeout_us=8,
                              prefix="tx_clear")
    tags["retry"] = s.request([], flags=RESEND, prefix="retry")
    if again:
        s.wait_us(20)
        s.inject()
        s.wait_us(300)
    s.quiet(150, 3000)
    return s, session, tags


def transmit_reset(arguments):
    stimulus = make_stimulus({0: [PULSE]}, count=PULSE + 4200)
    script, session, tags = transmit_reset_script(arguments.hold_us, arguments.delay_us, arguments.record_length,
                                                  arguments.again)
    name = f"transmit_reset_{arguments.hold_us}_{arguments.delay_us}_{arguments.record_length}"
    log = simulate(name, script, stimulus, timeout=7200)
    session.check_start(log)
    print(f"set at {log.steps[tags['set']] / 1000:.1f} us, clear at {log.steps[tags['clear']] / 1000:.1f} us, "
          f"retry {log.responses[tags['retry']].words if tags['retry'] in log.responses else 'none'}")
    print("host frames received, FCS errors, stream packets, errors:", log.host)
    for time, payload in log.packets:
        header = PacketHeader.decode(payload)
        print(f"packet {header.sequence} at {time / 1000:.1f} us, position {header.position}, {header.count} words, "
              f"first record {header.first_record:#x}")
    print("folder", log.folder)


def loss(arguments):
    """the reference model's loss at 800 triggers/s of full events with a given drain, as in its figures"""
    record, words, period = 4096, 16 * (3 + 4096 // 2) + 4, 80e6 / 800
    settings = [WaveformSettings(record_length=record, pretrigger=2048)] * 16
    for arrival in ("periodic", "Poisson"):
        generator = random.Random(23)
        fires, time = [], float(record)
        for _ in range(arguments.triggers):
            time += period if arrival == "periodic" else -math.log(1.0 - generator.random()) * period
            fires.append((int(time), 0xFFFF))
        result = admit(fires, settings, 0, DrainReadout(arguments.drain_us * 80 / words))
        lost = len(result.lost) / arguments.triggers
        print(f"{arrival}, drain {arguments.drain_us} us: {len(result.lost)} of {arguments.triggers} lost, "
              f"{100 * lost:.2f} % (standard error {100 * math.sqrt(lost * (1 - lost) / arguments.triggers):.2f} %)")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
drain_command = commands.add_parser("drain")
drain_command.add_argument("--pretrigger", type=int, nargs="*", default=[0, 2048, 4096])
drain_command.add_argument("--draw-seed", type=int, nargs="*", default=[],
                           help="16 pretriggers drawn from --draw-range for each seed")
drain_command.add_argument("--draw-range", type=int, nargs=2, default=[100, 2000])
drain_command.add_argument("--channel-pretriggers", type=int, nargs=16, help="one pretrigger per channel")
drain_command.add_argument("--latency-ns", type=float, default=425.0,
                           help="trigger-out latency from the crossing's sampling edge")
drain_command.set_defaults(run=drain)
reset_command = commands.add_parser("transmit-reset")
reset_command.add_argument("--hold-us", type=float, default=40)
reset_command.add_argument("--delay-us", type=float, default=20)
reset_command.add_argument("--record-length", type=int, default=4096)
reset_command.add_argument("--again", action="store_true", help="a second event after the reset")
reset_command.set_defaults(run=transmit_reset)
loss_command = commands.add_parser("loss")
loss_command.add_argument("--drain-us", type=float, required=True)
loss_command.add_argument("--triggers", type=int, default=100_000)
loss_command.set_defaults(run=loss)

if __name__ == "__main__":
    parsed = parser.parse_args()
    parsed.run(parsed)
