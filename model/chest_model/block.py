"""Whole block: registers and one NDP from input beats to output beats."""

from dataclasses import dataclass, field

from . import capture, despread, lane, phase, readout
from .constants import LTF_COUNTS, MAX_STREAMS, N

NDP_WORDS = 32


@dataclass
class Config:
    ltf_count: int = 1
    csd: list = field(default_factory=lambda: [0] * MAX_STREAMS)
    window_start: int = 0
    window_length: int = N
    sign_table: int = 0

    def check(self):
        if self.ltf_count not in LTF_COUNTS:
            raise ValueError(f"LTF count {self.ltf_count} is not 1, 2 or 4")
        if len(self.csd) != MAX_STREAMS or any(not 0 <= value < 1024 for value in self.csd):
            raise ValueError("CSD needs four 10-bit values")
        if not 0 <= self.window_start < N or not 1 <= self.window_length <= N:
            raise ValueError("window out of range")
        if not 0 <= self.sign_table < (1 << N):
            raise ValueError("sign table wider than 512 bits")

    def window_register(self):
        return self.window_start | (self.window_length << 16)

    def sign_registers(self):
        return [(self.sign_table >> (32 * i)) & 0xFFFFFFFF for i in range(N // 32)]

    def ndp_words(self, input_beats, output_beats=N):
        words = [self.ltf_count] + list(self.csd) + [self.window_register()]
        words += self.sign_registers()
        words += [input_beats, output_beats]
        return words + [0] * (NDP_WORDS - len(words))

    @classmethod
    def from_ndp_words(cls, words):
        window = words[5]
        sign_table = 0
        for i in range(N // 32):
            sign_table |= words[6 + i] << (32 * i)
        config = cls(ltf_count=words[0] & 7, csd=[w & 1023 for w in words[1:5]],
                     window_start=window & 511, window_length=(window >> 16) & 1023,
                     sign_table=sign_table)
        config.check()
        return config


def run_ndp_trace(config, beats):
    config.check()
    count = config.ltf_count
    symbols = capture.parse_ndp(beats, count)
    captured = capture.capture(symbols, config.sign_table)
    phases = phase.phase_trace(captured, count)
    spread = despread.despread_trace(captured, count, phases["theta"], config.csd)
    image = capture.capture_image(captured)
    derotated_image = [image[0]] + [despread.derotate_words(image[n], phases["theta"][n])
                                    for n in range(1, count)]

    lanes = []
    for s in range(count):
        lanes.append([lane.denoise_trace(chain, config.window_start, config.window_length)
                      for chain in spread["out"][s]])
    streams = [[trace["out"] for trace in per_chain] for per_chain in lanes]
    beats = readout.beats(streams)

    return {
        "captured": captured,
        "capture_image": image,
        "phase": phases,
        "derotated_image": derotated_image,
        "despread": spread,
        "despread_image": capture.stream_image(spread["out"]),
        "lanes": lanes,
        "streams": streams,
        "lane_image": capture.stream_image(streams),
        "beats": beats,
        "full_scale": readout.full_scale(beats),
    }


def run_ndp(config, beats):
    """Output beats (tdata, tlast) of one NDP."""
    return run_ndp_trace(config, beats)["beats"]
