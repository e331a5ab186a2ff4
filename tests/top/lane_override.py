from toplib import SAMPLE_NS, address, read_op, write_op

SIDES = ("left", "right")
FRAME_LANE = 16
LANE_OK = 1 << 16
EVERY_LANE = 0x1FFFF
SUPERVISOR_RUNNING = 5
ARMED_RUN_READY = 0x7
EVERY_LOSS_FLAG = 0x7FE
STEPS = (("own", 0), ("two_more", 2), ("two_fewer", -2))
CASES = [(side, name) for side in SIDES for name, _ in STEPS]
# a sweep over every tap at five cap_clk cycles per tap, in converter samples
SWEEP = 400

STATUS = address("clocks", "status")
LOSS_FLAGS = address("clocks", "loss_flags")
LOSS_COUNT = address("clocks", "loss_count")
EPOCH = address("clocks", "epoch")
STATE = address("acquisition", "state")


def register(side, name):
    return address("capture", f"{side}_{name}")


def lane_word(delay, slip):
    return slip << 8 | delay


def checks(side):
    """lane, side status, loss_flags, loss_count, epoch, supervisor status and acquisition state"""
    return sum((read_op(where) for where in (register(side, "lane"), register(side, "status"), LOSS_FLAGS,
                                             LOSS_COUNT, EPOCH, STATUS, STATE)), [])


def override(script, side, lane, delay, slip):
    return script.writes([(register(side, "lane_select"), lane),
                          (register(side, "lane_override"), lane_word(delay, slip)),
                          (register(side, "control"), 1)])


def values(log, tag, writes=0):
    """read values of a request whose first operations are writes"""
    response = log.response(tag)
    assert response.status == 0, f"{tag}: request status {response.status}"
    results = response.results[writes:]
    statuses = response.results[:writes] + results[0::2]
    assert set(statuses) == {0}, f"{tag}: operation statuses {statuses}"
    return results[1::2]


def describe(lane, side_status, flags, losses, epoch, status, state):
    return (f"lane {lane:#x} (delay {lane & 0x7F}, slip {lane >> 8 & 7}, ok {lane >> 16 & 1}), status "
            f"{side_status:#010x}, loss_flags {flags:#05x}, loss_count {losses}, epoch {epoch}, supervisor state "
            f"{status >> 8 & 0xF}, acquisition.state {state:#x}")


# trained values

# A script cannot carry a value it reads into a later write, so the trained values are read in a bring-up run
# of their own. The override run repeats that run up to the arm, and each frame case checks the lane before it.
def trained_reads(script, lanes):
    """lanes maps a side to the lanes whose trained delay and bitslip are read"""
    return {(side, lane): script.request(write_op(register(side, "lane_select"), lane)
                                         + read_op(register(side, "lane")))
            for side in SIDES for lane in lanes[side]}


def trained_values(log, tags):
    found = {}
    for (side, lane), tag in tags.items():
        (word,) = values(log, tag, writes=1)
        assert word & LANE_OK, f"{side} lane {lane} is not trained after bring-up: {word:#x}"
        found[side, lane] = (word & 0x7F, word >> 8 & 0x7)
    return found


# frame lane

def frame_overrides(script, trained, wait_us=100):
    """the frame lane of each side overridden with its trained values, then two taps more, then two taps fewer
    than trained, each case from a running supervisor with loss_flags cleared"""
    tags = {}
    for side in SIDES:
        delay, slip = trained[side, FRAME_LANE]
        for name, step in STEPS:
            tags[side, name, "running"] = script.poll(STATUS, 0xF00, SUPERVISOR_RUNNING << 8, 3000)
            script.write(LOSS_FLAGS, EVERY_LOSS_FLAG)
            tags[side, name, "before"] = script.request(write_op(register(side, "lane_select"), FRAME_LANE)
                                                        + checks(side))
            tags[side, name, "override"] = override(script, side, FRAME_LANE, delay + step, slip)
            script.wait_us(wait_us)
            tags[side, name, "after"] = script.request(checks(side))
    return tags


def check_frame_case(log, tags, trained, side, name):
    step = dict(STEPS)[name]
    delay, slip = trained[side, FRAME_LANE]
    assert log.polls[tags[side, name, "running"]][0] == "done", "the supervisor was not running before the override"
    response = log.response(tags[side, name, "override"])
    assert response.status == 0 and set(response.results) == {0}, f"override: {response.results}"
    # the cases of a side follow each other, so each starts from the delay that the one before left
    names = [case for case, _ in STEPS]
    start = delay + (dict(STEPS)[names[names.index(name) - 1]] if names.index(name) else 0)
    lane_before, _, _, losses_before, epoch_before, _, _ = values(log, tags[side, name, "before"], writes=1)
    assert (lane_before & 0x7F, lane_before >> 8 & 7) == (start, slip), \
        (f"{side} frame lane {lane_before:#x} before the override, expected delay {start} and slip {slip} "
         f"(trained {delay} at bring-up)")
    after = values(log, tags[side, name, "after"])
    lane, side_status, flags, losses, epoch, status, state = after
    text = describe(*after)
    assert flags == 0 and losses == losses_before, \
        f"loss after the {side} frame lane override to delay {delay + step}: {text}, loss_count {losses_before} before"
    expected = LANE_OK | lane_word(delay + step, slip)
    assert lane == expected, f"{side}_lane {lane:#x} after the override, expected {expected:#x}; {text}"
    assert status >> 8 & 0xF == SUPERVISOR_RUNNING and status >> 7 & 1, f"supervisor not running: {text}"
    assert side_status & 0x7 == 0x6 and side_status >> 8 & EVERY_LANE == EVERY_LANE, \
        f"{side} side not done and aligned with every lane ok: {text}"
    assert epoch == epoch_before, f"epoch {epoch_before} before the override: {text}"
    assert state & ARMED_RUN_READY == ARMED_RUN_READY, f"acquisition not running: {text}"


# data lanes

def check_override_inside_window(log, tag, inject, margin, window, side):
    """the override executed, and a sweep from zero to its target ended, inside the window of the stimulus"""
    first, last = window
    sent, answered = ((time - inject[3]) / SAMPLE_NS - margin for time in (log.steps[tag], log.response(tag).time))
    assert first < sent and answered + SWEEP < last, \
        (f"the {side} data lane override ran between stimulus samples {sent:.0f} and {answered:.0f}, outside "
         f"{first} to {last}")


def check_data_lanes(log, tags, trained, lanes, step=2):
    """both sides before and after their data lane overrides, each read by one request of checks("left") and
    checks("right")"""
    before = values(log, tags["data_before"])
    after = values(log, tags["data_after"])
    for index, side in enumerate(SIDES):
        lane, side_status, flags, losses, epoch, status, state = after[7 * index:7 * index + 7]
        losses_before, epoch_before = before[7 * index + 3:7 * index + 5]
        delay, slip = trained[side, lanes[side]]
        text = describe(lane, side_status, flags, losses, epoch, status, state)
        assert (flags, losses, epoch) == (0, losses_before, epoch_before), \
            f"loss after the data lane overrides: {text}, loss_count {losses_before} and epoch {epoch_before} before"
        assert lane == LANE_OK | lane_word(delay + step, slip), f"{side} data lane {lanes[side]}: {text}"
        assert side_status & 0x7 == 0x6 and side_status >> 8 & EVERY_LANE == EVERY_LANE, text
        assert status >> 8 & 0xF == SUPERVISOR_RUNNING and state & ARMED_RUN_READY == ARMED_RUN_READY, text


def check_one_epoch(groups):
    markers = [(group["marker"].epoch, group["marker"].cause) for group in groups]
    assert markers == [(0, 1)], f"epoch markers (epoch, cause) {markers}, only the arm's marker expected"
