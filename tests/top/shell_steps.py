from toplib import address

STATUS = address("clocks", "status")
LOSS_FLAGS = address("clocks", "loss_flags")
LOSS_COUNT = address("clocks", "loss_count")
LAST_CAUSE = address("clocks", "last_cause")
SOFT_RESET = address("clocks", "soft_reset")
ADC_CONTROL = address("capture", "adc_control")

CLOCKS_GOOD = 0x1F
STABLE = 1 << 5
STATE = 0xF00
WAIT_STABLE = 1 << 8


def until(script, us):
    """wait until this many microseconds after the start of the simulation"""
    return script._add("until", script._tag("until"), int(us))


def osc_pause(script, us):
    """stop the 25 MHz oscillator for this long, beside the script"""
    return script._add("osc_pause", script._tag("osc"), int(us * 1000))


def supervisor_state(status):
    return status >> 8 & 0xF
