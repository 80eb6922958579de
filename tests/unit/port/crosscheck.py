#!/usr/bin/env python3
# ============================================================================
# crosscheck.py  Port golden against the reference model units
# ============================================================================

import random
import sys
from pathlib import Path

import golden

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import rcx_model  # noqa: E402


def compare(name, mine, theirs, failures):
    if mine != theirs:
        failures.append(name)
        print(f"{name}: golden {mine} model {theirs}")


def main():
    rng = random.Random(7)
    failures = []

    # slot mixer, every table index and the sample extremes
    for k in range(1024):
        for i, q in ((127, -128), (-128, 127), (rng.randint(-128, 127), rng.randint(-128, 127))):
            phase = (k << 22) | rng.getrandbits(22)
            compare(f"mixer k={k}", golden.mixer(i, q, phase), rcx_model.mixer(i, q, phase), failures)

    # channel input
    for _ in range(500):
        outputs = [(rng.randint(-8192, 8191), rng.randint(-8192, 8191)) for _ in range(4)]
        channels = [rng.randint(0, 15) for _ in range(4)]
        enables = [rng.random() < 0.7 for _ in range(4)]
        slots = [(enables[s], channels[s], outputs[s][0], outputs[s][1]) for s in range(4)]
        compare("channel input", golden.channel_input(slots),
                rcx_model.channel_input(outputs, channels, enables), failures)

    # inverse FFT, impulses on every channel and random frames
    for channel in range(16):
        x = [(0, 0)] * 16
        x[golden.bitrev(channel, 4)] = (32752, -32752)
        compare(f"ifft16 channel {channel}", golden.ifft16(x), rcx_model.ifft16(x), failures)
    for _ in range(500):
        scale = rng.choice([32752, 300, 9])
        x = [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(16)]
        compare("ifft16", golden.ifft16(x), rcx_model.ifft16(x), failures)

    # polyphase filter with every mask depth
    for taps in (3, 4, 5):
        for depth in range(taps):
            history = [[(rng.randint(-46314, 46314), rng.randint(-46314, 46314)) for _ in range(16)]
                       for _ in range(taps)]
            model_history = history[:depth + 1]
            compare(f"polyphase taps={taps} depth={depth}", golden.polyphase(history, depth, taps),
                    rcx_model.polyphase(model_history, taps), failures)

    # gain
    for _ in range(20000):
        p = rng.randint(-(1 << 18), (1 << 18) - 1)
        g = rng.choice([rng.randint(0, 65535), 1024])
        compare("gain", golden.port_gain(p, g), rcx_model.gain(p, g), failures)

    # Partition, with frames as the top drives them. A frame after an invalid
    # one restarts, and a slot restarts whenever it turns on.
    compare("TAPS", golden.TAPS, rcx_model.TAPS, failures)
    mine = golden.Port(golden.TAPS)
    theirs = rcx_model.Port(golden.TAPS)
    restart_next = True
    enabled_before = [0, 0, 0, 0]
    for index in range(300):
        valid = int(rng.random() < 0.85)
        enable = [int(valid and rng.random() < 0.7) for _ in range(4)]
        restart = int(valid and restart_next)
        slot_restart = [int(enable[s] and (restart or not enabled_before[s])) for s in range(4)]
        enabled_before = enable
        frame = dict(valid=valid, restart=restart, enable=enable, slot_restart=slot_restart,
                     sample=[(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(4)],
                     channel=[rng.randint(0, 15) for _ in range(4)],
                     freq=[rng.getrandbits(32) for _ in range(4)],
                     gain=rng.choice([1024, 65535, rng.randint(0, 65535)]))
        restart_next = not valid
        result = mine.frame(frame)
        expected = theirs.frame(frame["valid"], frame["restart"], frame["enable"], frame["slot_restart"],
                                frame["sample"], frame["channel"], frame["freq"], frame["gain"])
        if valid:
            compare(f"port frame {index}", [(i, q) for _, i, q in result], expected, failures)
        else:
            compare(f"port frame {index}", result, [(0, 0, 0)] * 16, failures)

    print("crosscheck", "PASS" if not failures else f"FAIL ({len(failures)})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
