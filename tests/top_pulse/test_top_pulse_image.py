import toplib
from toplib import quiet_stimulus, reset_value
from test_top_shell import shell_script

from pulse_toplib import PULSE_SLOT, RTL, WAVEFORM_SLOT
from scenario import image_run


def test_image_select_between_both_images():
    """the flash model follows BOOTADDR on PROGRAMN: the waveform image at 0 boots the pulse slot, the pulse image
    that the flash loaded from there reads its own code and boots the waveform image at 0 again"""
    script, session, _ = shell_script()
    waveform = toplib.simulate("shell", script, quiet_stimulus(), binary=toplib.build(rtl=RTL))
    ident = waveform.response(session.tags["ident"])
    assert ident.status == 0 and ident.results[3] & 0x1FF == 0, "the waveform image at slot 0"
    assert [r[2:] for r in waveform.reboots] == [(WAVEFORM_SLOT, PULSE_SLOT, PULSE_SLOT)]
    slot = waveform.reboots[0][4]

    log, tags = image_run(slot)
    ident = log.response(tags["ident"])
    assert ident.status == 0 and ident.results[0::2] == [0, 0, 0]
    variant, image, magic = ident.results[1::2]
    assert variant == toplib.RELEASE_VERSION << 16 | 1, f"variant {variant:08x}"
    assert image == 1 and magic == reset_value("ident", "magic")
    own = log.response(tags["own"])
    assert (own.status, own.results) == (0, [0, 0, 1]), "the running image's own code does nothing"
    assert log.response(tags["other_value"]).results == [0]
    response = log.response(tags["image"])
    assert response.status == 0 and response.results == [0]
    assert len(log.reboots) == 1, f"reboot pulses {log.reboots}"
    fall, width, running, target, loaded = log.reboots[0]
    assert fall > response.time, "PROGRAMN fell before the response had left"
    assert 1000 <= width <= 2000
    assert (running, target, loaded) == (PULSE_SLOT, WAVEFORM_SLOT, WAVEFORM_SLOT)
    assert not log.short_reboots[1:]
