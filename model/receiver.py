import numpy as np

import standard as std


def stored8(x):
    return np.clip((x + 8) >> 4, -128, 127)


def soft3(s, scale):
    magnitude = np.minimum(3, np.abs(s) >> scale)
    return np.where(s < 0, -magnitude, magnitude)


class LaneFront:
    """Demapper state of one lane: the stored carrier and the smoothed CSI of every carrier."""

    def __init__(self):
        self.i_prev = np.zeros(std.CARRIERS, dtype=np.int64)
        self.q_prev = np.zeros(std.CARRIERS, dtype=np.int64)
        self.csi = np.zeros(std.CARRIERS, dtype=np.int64)

    def demap(self, i, q, csi_reset, count):
        """Weighted products of carriers 0..count-1. The state of later carriers is left alone."""
        part = slice(0, count)
        i = i[part]
        q = q[part]
        i_prev = self.i_prev[part]
        q_prev = self.q_prev[part]
        re = i * i_prev + q * q_prev
        im = q * i_prev - i * q_prev
        power = np.minimum(255, (i * i + q * q) >> 14)
        csi_old = self.csi[part].copy()
        if csi_reset:
            csi_new = power
        else:
            csi_new = csi_old + ((power - csi_old) >> 2)
        self.csi[part] = csi_new
        self.i_prev[part] = stored8(i)
        self.q_prev[part] = stored8(q)
        weighted_re = np.zeros(std.CARRIERS, dtype=np.int64)
        weighted_im = np.zeros(std.CARRIERS, dtype=np.int64)
        weighted_re[part] = (re * csi_old) >> 8
        weighted_im[part] = (im * csi_old) >> 8
        return weighted_re, weighted_im


def combine(products, uses, scale):
    """Soft values of bits n and n+1536 by carrier, from the lanes each carrier uses."""
    sum_re = np.zeros(std.CARRIERS, dtype=np.int64)
    sum_im = np.zeros(std.CARRIERS, dtype=np.int64)
    for (weighted_re, weighted_im), use in zip(products, uses):
        sum_re += np.where(use, weighted_re, 0)
        sum_im += np.where(use, weighted_im, 0)
    return soft3(sum_re, scale), soft3(sum_im, scale), sum_re, sum_im


def soft_bits(soft_re, soft_im):
    """The symbol's 3,072 soft values in bit order n."""
    low = soft_re[std.CARRIER_OF_BIT]
    high = soft_im[std.CARRIER_OF_BIT]
    return np.concatenate([low, high])


def staging_words(soft):
    """Staging word w: slot j = n - 5w holds bit n in [6j+2:6j] and bit n+1536 in [6j+5:6j+3]."""
    words = []
    for word in range(std.CARRIERS // 5 + 1):
        value = 0
        for slot in range(5):
            n = 5 * word + slot
            if n >= std.CARRIERS:
                break
            value |= (int(soft[n]) & 7) << (6 * slot)
            value |= (int(soft[n + std.CARRIERS]) & 7) << (6 * slot + 3)
        words.append(value)
    return words


def staging_mask(word):
    slots = min(5, std.CARRIERS - 5 * word)
    return (1 << (6 * slots)) - 1


def staging_pairs():
    """Pairs of carriers that share a staging word, with their distance in arrival order."""
    pairs = []
    word_of_carrier = std.BIT_OF_CARRIER // 5
    for c in range(std.CARRIERS):
        for distance in range(1, 8):
            other = c + distance
            if other < std.CARRIERS and word_of_carrier[c] == word_of_carrier[other]:
                pairs.append((distance, c, other, int(word_of_carrier[c])))
    return pairs
