"""Block constants: tone grid, pilot tones, P matrices."""

N = 512
CHAINS = 2
MAX_STREAMS = 4
ADDRESSES = 256

# 80 MHz 996-tone RU pilots at subcarriers +-24, +-92, +-158, +-226, +-266,
# +-334, +-400, +-468, as FFT positions of the 2x EHT-LTF grid
PILOTS = (12, 46, 79, 113, 133, 167, 200, 234, 278, 312, 345, 379, 399, 433, 466, 500)

P_MATRICES = {
    1: ((1,),),
    2: ((1, -1), (1, 1)),
    4: ((1, -1, 1, 1), (1, 1, -1, 1), (1, 1, 1, -1), (-1, 1, 1, 1)),
}

LTF_COUNTS = (1, 2, 4)


def p_matrix(ltf_count):
    if ltf_count not in P_MATRICES:
        raise ValueError(f"LTF count {ltf_count} is not 1, 2 or 4")
    return P_MATRICES[ltf_count]


def pilot_sign(n):
    return P_MATRICES[4][0][n]


def log2_ltf(ltf_count):
    return {1: 0, 2: 1, 4: 2}[ltf_count]
