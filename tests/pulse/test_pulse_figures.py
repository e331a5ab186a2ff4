import os
import re
from types import SimpleNamespace

import snowpack_model.figures as figures
from simlib import ROOT
from snowpack_model.formats import ListModeEvent
from snowpack_model.pulse_vectors import event_words
from pulselib import ChannelRun, run_channel

# the full figures take about five minutes, so CI runs them on fewer pulses
FULL = os.environ.get("PULSE_FIGURES_FULL", "") == "1"


def published(title):
    """rows of one table of the model figures record, as the text of their cells"""
    text = (ROOT / "runs" / "model_figures.rst").read_text()
    start = text.index(f".. table:: {title}")
    lines = text[start:].splitlines()
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"\s*=[= ]+", line)]
    return [line.split() for line in lines[rules[1] + 1:rules[2]]]


def figure_from_rtl(name, function, **sizes):
    """the figure's rows from the RTL's events and from the model's, each row played as one channel run"""
    model_rows, runs = [], []
    original = figures.pulse_channel

    def through_rtl(samples, discriminator, settings, *rest):
        result = original(samples, discriminator, settings, *rest)
        item = ChannelRun(f"{name}_{len(runs)}", samples, discriminator, settings)
        runs.append(item)
        run_channel(f"{name}_{len(runs) - 1}", [item])
        events = [ListModeEvent.decode(event_words(value))[0] for value in item.expected.events]
        model_rows.append([pulse.event for pulse in result[0]])
        return [SimpleNamespace(event=event) for event in events], *result[1:]

    figures.pulse_channel = through_rtl
    try:
        intro, header, rtl_rows, summary = function(**sizes)
    finally:
        figures.pulse_channel = original

    # the same figure once more from the model's own events of the same samples
    replies = iter(model_rows)
    figures.pulse_channel = lambda *arguments: ([SimpleNamespace(event=event) for event in next(replies)],)
    try:
        model = function(**sizes)[2]
    finally:
        figures.pulse_channel = original
    return rtl_rows, model


def check(title, rtl_rows, model_rows):
    assert rtl_rows == model_rows, f"{title}: RTL rows {rtl_rows}, model rows {model_rows}"
    if FULL:
        assert [[str(cell) for cell in row] for row in rtl_rows] == published(title), \
            f"{title}: the RTL's figure differs from runs/model_figures.rst"


def test_energy_resolution():
    sizes = {} if FULL else {"pulses_per_point": 20}
    rtl_rows, model_rows = figure_from_rtl("resolution", figures.resolution, **sizes)
    check("Energy resolution against noise", rtl_rows, model_rows)
    assert len(rtl_rows) == 7 and all(int(row[2]) == sizes.get("pulses_per_point", 300) for row in rtl_rows)


def test_pileup_rejection():
    sizes = {} if FULL else {"pairs": 3}
    rtl_rows, model_rows = figure_from_rtl("pileup", figures.pileup, **sizes)
    check("Pile-up flag against pulse separation", rtl_rows, model_rows)
    flagged = {row[0]: row[2] for row in rtl_rows}
    assert flagged[13] == "0.00" and flagged[14] == "1.00" and flagged[300] == "0.00"


def test_published_tables_parse():
    assert len(published("Energy resolution against noise")) == 7
    assert len(published("Pile-up flag against pulse separation")) == 16
