"""Bench vector files of one case: count.hex, ndp.hex, in.hex, out.hex."""

import os

from .block import NDP_WORDS, Config
from .readout import output_word

IN_DIGITS = 17
OUT_DIGITS = 65
WORD_DIGITS = 8


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(folder, ndps):
    """ndps: list of (config, input beat words, output beats (tdata, tlast))."""
    os.makedirs(folder, exist_ok=True)
    words = []
    inputs = []
    outputs = []
    for config, beats, out in ndps:
        words += config.ndp_words(len(beats), len(out))
        inputs += beats
        outputs += [output_word(tdata, tlast) for tdata, tlast in out]
    write_lines(os.path.join(folder, "count.hex"), [len(ndps)], WORD_DIGITS)
    write_lines(os.path.join(folder, "ndp.hex"), words, WORD_DIGITS)
    write_lines(os.path.join(folder, "in.hex"), inputs, IN_DIGITS)
    write_lines(os.path.join(folder, "out.hex"), outputs, OUT_DIGITS)


def read_lines(path, digits):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if len(text) != digits or any(ch not in "0123456789abcdefABCDEF" for ch in text):
                raise ValueError(f"{path}:{number}: expected {digits} hex digits")
            values.append(int(text, 16))
    return values


def read_case(folder):
    """Returns a list of (config, input beat words, output words) per NDP."""
    count = read_lines(os.path.join(folder, "count.hex"), WORD_DIGITS)
    if len(count) != 1:
        raise ValueError(f"{folder}: count.hex must hold one line")
    words = read_lines(os.path.join(folder, "ndp.hex"), WORD_DIGITS)
    inputs = read_lines(os.path.join(folder, "in.hex"), IN_DIGITS)
    outputs = read_lines(os.path.join(folder, "out.hex"), OUT_DIGITS)
    if len(words) != NDP_WORDS * count[0]:
        raise ValueError(f"{folder}: ndp.hex holds {len(words)} words for {count[0]} NDPs")

    ndps = []
    in_at = 0
    out_at = 0
    for i in range(count[0]):
        block_words = words[NDP_WORDS * i:NDP_WORDS * (i + 1)]
        if any(block_words[24:]):
            raise ValueError(f"{folder}: NDP {i} words 24-31 are not zero")
        config = Config.from_ndp_words(block_words)
        in_count, out_count = block_words[22], block_words[23]
        ndps.append((config, inputs[in_at:in_at + in_count], outputs[out_at:out_at + out_count]))
        in_at += in_count
        out_at += out_count
    if in_at != len(inputs) or out_at != len(outputs):
        raise ValueError(f"{folder}: beat counts in ndp.hex do not match in.hex and out.hex")
    for value in inputs:
        if value >> 67:
            raise ValueError(f"{folder}: input beat with bit 67 set")
    for value in outputs:
        if value >> 257:
            raise ValueError(f"{folder}: output beat with bits above tlast set")
    return ndps
