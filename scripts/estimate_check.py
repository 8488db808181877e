#!/usr/bin/env python3
"""Error of each estimate against extraction: clock arrival at the registers (mean error, its
spread and the largest departure from the mean error, which is false skew) and hold slack at the
end points (mean and spread). Arguments: the extracted reading, then each estimate's reading."""

import statistics
import sys


def load(path):
    values = {"clock": {}, "hold": {}}
    with open(path) as reading:
        header = reading.readline().strip("# \n")
        for number, line in enumerate(reading, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in values:
                raise SystemExit(f"estimate check: FAIL: {path}:{number}: unreadable line")
            values[fields[0]][fields[1]] = float(fields[2])
    if not values["clock"] or not values["hold"]:
        raise SystemExit(f"estimate check: FAIL: {path}: empty")
    return header, values


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: estimate_check.py EXTRACTED ESTIMATE...")
    _, extracted = load(sys.argv[1])
    print(f"{'estimate':<24} {'clock error':>11} {'sd':>5} {'false skew':>10} {'hold error':>10} {'sd':>5}")
    for path in sys.argv[2:]:
        header, estimate = load(path)
        if set(estimate["clock"]) != set(extracted["clock"]) or set(estimate["hold"]) != set(extracted["hold"]):
            raise SystemExit(f"estimate check: FAIL: {path} reads other pins than {sys.argv[1]}")
        clock = [estimate["clock"][pin] - extracted["clock"][pin] for pin in extracted["clock"]]
        hold = [estimate["hold"][pin] - extracted["hold"][pin] for pin in extracted["hold"]]
        mean = statistics.mean(clock)
        skew = max(abs(error - mean) for error in clock)
        print(f"{header:<24} {mean:11.1f} {statistics.pstdev(clock):5.1f} {skew:10.1f} "
              f"{statistics.mean(hold):10.1f} {statistics.pstdev(hold):5.1f}")


if __name__ == "__main__":
    main()
