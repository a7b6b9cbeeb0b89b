#!/usr/bin/env python3
"""Known-answer vectors for the reference model, computed from the written rules."""
import random
import sys

M32 = 0xFFFFFFFF
G = 1 << 21


def halves(words):
    out = []
    for w in words:
        out += [w & 0xFFFF, w >> 16]
    return out


# hash
def hash_key(ip0, ip1, port0, port1, seed):
    key = (ip0 << 64) | (ip1 << 32) | (port0 << 16) | port1
    k = [(key >> (16 * j)) & 0xFFFF for j in range(6)] + [0, 0]
    s = halves(seed)
    x = sum((k[2 * i] ^ s[2 * i]) * (k[2 * i + 1] ^ s[2 * i + 1]) for i in range(4)) & M32
    y = sum((k[2 * i] ^ s[8 + 2 * i]) * (k[2 * i + 1] ^ s[9 + 2 * i]) for i in range(4)) & M32
    b0 = ((x >> 15) ^ x) & 0x1FFFF
    tag = ((y >> 11) ^ y) & 0x1FFFFF
    fold = (tag & 0x1FFFF) ^ (((tag >> 17) & 0xF) << 13)
    return b0, b0 ^ fold, tag


def canonical(sip, sport, dip, dport):
    a = (sip << 16) | sport
    b = (dip << 16) | dport
    if a <= b:
        return (sip, dip, sport, dport), 0
    return (dip, sip, dport, sport), 1


# cookie
def rotl(v, n):
    return ((v << n) | (v >> (32 - n))) & M32


def mac(cip, cport, sip, sport, slot, mss, cws, secret):
    m = [cport, sport, cip & 0xFFFF, cip >> 16, sip & 0xFFFF, sip >> 16, slot & 0xFFFF,
         ((mss & 3) << 4) | (cws & 15)]
    c = halves(secret)
    a = sum((m[2 * i] ^ c[2 * i]) * (m[2 * i + 1] ^ c[2 * i + 1]) for i in range(4)) & M32
    b = sum((m[2 * i] ^ c[8 + 2 * i]) * (m[2 * i + 1] ^ c[9 + 2 * i]) for i in range(4)) & M32
    u0, u1, u2, u3 = a & 0xFFFF, a >> 16, b & 0xFFFF, b >> 16
    e = ((u0 ^ c[15]) * (u1 ^ c[14]) + (u2 ^ c[13]) * (u3 ^ c[12])) & M32
    f = ((u0 ^ c[11]) * (u2 ^ c[10]) + (u1 ^ c[9]) * (u3 ^ c[8])) & M32
    g = ((u0 ^ c[7]) * (u3 ^ c[6]) + (u1 ^ c[5]) * (u2 ^ c[4])) & M32
    h = ((u1 ^ c[3]) * (u0 ^ c[2]) + (u3 ^ c[1]) * (u2 ^ c[0])) & M32
    return (e ^ rotl(f, 8) ^ rotl(g, 16) ^ rotl(h, 24)) >> 8


# entry layout, low field first
FIELDS = [("edge1", 0, 11), ("hi1", 11, 11), ("edge0", 22, 11), ("hi0", 33, 11),
          ("cws", 44, 4), ("cside", 48, 1), ("age", 49, 2), ("tag", 51, 21)]


def pack(e):
    w = 0
    for name, lsb, width in FIELDS:
        w |= (e[name] & ((1 << width) - 1)) << lsb
    return w


def unpack(w):
    return {name: (w >> lsb) & ((1 << width) - 1) for name, lsb, width in FIELDS}


# window rules
def up(v):
    return ((v + G - 1) & M32) >> 21


def val(f):
    return (f & 0x7FF) << 21


def signed(v):
    v &= M32
    return v - (1 << 32) if v & 0x80000000 else v


def maxf(a, b):
    return b if 1 <= ((b - a) & 0x7FF) <= 1023 else a


def scales(cside, cws, sws):
    if cws == 15 or sws == 15:
        return [0, 0]
    sc = [0, 0]
    sc[cside] = min(cws, 14)
    sc[1 - cside] = min(sws, 14)
    return sc


def maxwin(scale):
    return 65535 << scale


def check(e, d, seq, ack, ln, win, flags, sws, epoch):
    x, y = d, 1 - d
    sc = scales(e["cside"], e["cws"], sws)
    end = (seq + ln + (flags & 1)) & M32
    hi = [e["hi0"], e["hi1"]]
    edge = [e["edge0"], e["edge1"]]
    c1 = signed(seq - val(edge[y])) <= 0
    c2 = signed(end - ((val(hi[x]) - 2 * G - maxwin(sc[y])) & M32)) >= 0
    c3 = c4 = True
    if flags & 0x10:
        c3 = signed(ack - val(hi[y])) <= 0
        c4 = signed(ack - ((val(hi[y]) - 2 * G - maxwin(sc[x])) & M32)) >= 0
    n = dict(e)
    n["hi%d" % x] = maxf(hi[x], up(end))
    if flags & 0x10:
        n["edge%d" % x] = maxf(edge[x], up((ack + (win << sc[x])) & M32))
    n["age"] = epoch & 3
    return (c1, c2, c3, c4), n


def fresh(tag, d, seq, ack, ln, win, flags, cws, sws, epoch):
    x, y = d, 1 - d
    sc = scales(x, cws, sws)
    end = (seq + ln + (flags & 1)) & M32
    e = {"tag": tag, "age": epoch & 3, "cside": x, "cws": cws}
    e["hi%d" % x] = up(end)
    e["edge%d" % x] = up((ack + (win << sc[x])) & M32)
    e["hi%d" % y] = up(ack)
    e["edge%d" % y] = up((seq + maxwin(sc[y])) & M32)
    return e


def main():
    rng = random.Random(20261221)
    out = sys.stdout
    r32 = lambda: rng.getrandbits(32)
    r16 = lambda: rng.getrandbits(16)

    for _ in range(400):
        key = [r32(), r32(), r16(), r16()]
        if rng.random() < 0.2:
            key[1] = key[0]
        seed = [r32() for _ in range(8)] if rng.random() < 0.9 else [0] * 8
        b0, b1, tag = hash_key(*key, seed)
        out.write("hash %s %s %d %d %d\n" % (" ".join("%d" % v for v in key),
                                            " ".join("%d" % v for v in seed), b0, b1, tag))

    for _ in range(200):
        sip, dip, sport, dport = r32(), r32(), r16(), r16()
        if rng.random() < 0.3:
            dip = sip
        if rng.random() < 0.1:
            dip, dport = sip, sport
        (ip0, ip1, p0, p1), d = canonical(sip, sport, dip, dport)
        out.write("canon %d %d %d %d %d %d %d %d %d\n" % (sip, sport, dip, dport, ip0, ip1, p0, p1, d))

    for _ in range(400):
        cip, sip, cport, sport, slot = r32(), r32(), r16(), r16(), r16()
        mss, cws = rng.randrange(4), rng.randrange(16)
        secret = [r32() for _ in range(8)]
        out.write("mac %d %d %d %d %d %d %d %s %d\n" % (cip, cport, sip, sport, slot, mss, cws,
                                                       " ".join("%d" % v for v in secret),
                                                       mac(cip, cport, sip, sport, slot, mss, cws, secret)))

    # window rules around every bound, including wraparound of the 32-bit and 11-bit spaces
    for _ in range(3000):
        e = {name: rng.getrandbits(width) for name, lsb, width in FIELDS}
        if rng.random() < 0.3:
            e["cws"] = rng.choice([0, 7, 14, 15])
        sws = rng.choice([0, 1, 7, 14, 15, rng.randrange(16)])
        d = rng.randrange(2)
        x, y = d, 1 - d
        sc = scales(e["cside"], e["cws"], sws)
        hi = [e["hi0"], e["hi1"]]
        edge = [e["edge0"], e["edge1"]]
        flags = rng.choice([0x10, 0x10, 0x18, 0x11, 0x14, 0x00, 0x01, rng.getrandbits(8) & ~2])
        ln = rng.choice([0, 1, 1460, r16()])
        fin = flags & 1
        delta = rng.choice([-1, 0, 1, rng.randrange(-5000000, 5000000)])
        mode = rng.randrange(6)
        if mode == 0:
            seq = (val(edge[y]) + delta) & M32
        elif mode == 1:
            seq = (val(hi[x]) - 2 * G - maxwin(sc[y]) + delta - ln - fin) & M32
        else:
            seq = r32() if mode == 5 else (val(edge[y]) - rng.randrange(0, 1 << 22)) & M32
        amode = rng.randrange(4)
        if amode == 0:
            ack = (val(hi[y]) + rng.choice([-1, 0, 1])) & M32
        elif amode == 1:
            ack = (val(hi[y]) - 2 * G - maxwin(sc[x]) + rng.choice([-1, 0, 1])) & M32
        elif amode == 2:
            ack = (val(hi[y]) - rng.randrange(0, 1 << 22)) & M32
        else:
            ack = r32()
        win = rng.choice([0, 1, 65535, r16()])
        epoch = rng.randrange(4)
        cs, n = check(e, d, seq, ack, ln, win, flags, sws, epoch)
        out.write("window %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n" % (
            pack(e) >> 64, pack(e) & ((1 << 64) - 1), d, seq, ack, ln, win, flags, sws, epoch,
            cs[0], cs[1], cs[2], cs[3]))
        w = pack(n)
        out.write("update %d %d\n" % (w >> 64, w & ((1 << 64) - 1)))

    for _ in range(500):
        tag, d = rng.getrandbits(21), rng.randrange(2)
        seq = r32() if rng.random() < 0.7 else (M32 - rng.randrange(3000000)) & M32
        ack = r32() if rng.random() < 0.7 else (M32 - rng.randrange(3000000)) & M32
        ln, win, flags = rng.choice([0, 1, 1460]), r16(), rng.choice([0x10, 0x11, 0x18])
        cws, sws, epoch = rng.randrange(16), rng.choice([0, 7, 14, 15]), rng.randrange(4)
        w = pack(fresh(tag, d, seq, ack, ln, win, flags, cws, sws, epoch))
        out.write("fresh %d %d %d %d %d %d %d %d %d %d %d %d\n" % (
            tag, d, seq, ack, ln, win, flags, cws, sws, epoch, w >> 64, w & ((1 << 64) - 1)))

    for _ in range(300):
        a, b = rng.getrandbits(11), rng.choice([rng.getrandbits(11), 0, 0x7FF, 1023, 1024])
        if rng.random() < 0.5:
            b = (a + rng.choice([0, 1, 1023, 1024, 2047])) & 0x7FF
        out.write("maxf %d %d %d\n" % (a, b, maxf(a, b)))
    for _ in range(300):
        v = rng.choice([r32(), (rng.getrandbits(11) << 21) + rng.choice([-1, 0, 1]), M32, 0, 1])
        v &= M32
        out.write("up %d %d\n" % (v, up(v)))


if __name__ == "__main__":
    main()
