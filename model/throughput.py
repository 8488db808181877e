"""Cycle model of the scheduler, tiles and collector at full input rate."""

import argparse
import sys
from collections import deque

ROWS = 4
COLUMNS = 4
BEAT = 10
GROUP = 20
BUFFER_CHUNKS = 64

# latencies in clk_dsp cycles
OPEN_DELAY = 1
WRITE_DELAY = 2
ENABLE_LEAD = 2
RETURN_DELAY = 4
FREE_DELAY = 3
AVAIL_DELAY = 1
TRACEBACK_EXTRA = 2


class Tile:
    def __init__(self, win_len):
        self.win_len = win_len
        self.loaded = None
        self.running = None
        self.finished = None
        self.pending = [None, None]
        self.traceback = [None, None]
        self.output = [None, None]
        self.free_at = [0, 0]
        self.busy_cycles = 0

    def idle(self):
        return (self.loaded is None and self.running is None and self.finished is None
                and self.pending == [None, None] and self.traceback == [None, None]
                and self.output == [None, None])

    def open_at(self, now):
        """win_open: a first chunk at the pins in the next cycle lands in the file one later."""
        if self.loaded is not None:
            return False
        if self.running is None:
            return True
        return now + 2 - self.running[1] >= 3 * self.win_len // 2 + 1

    def step(self, now):
        keep = self.win_len - 8

        # forward pass end
        if self.running is not None and now >= self.running[1] + 2 * self.win_len:
            self.finished = self.running[0]
            self.running = None

        # traceback end hands the window to the output buffer
        for slot in (0, 1):
            if self.traceback[slot] is not None and now >= self.traceback[slot][1]:
                self.output[slot] = (self.traceback[slot][0], now + AVAIL_DELAY)
                self.traceback[slot] = None

        # bank swap
        if self.finished is not None and self.pending == [None, None] and self.traceback == [None, None]:
            self.pending = [self.finished, self.finished]
            self.finished = None

        # traceback start once its output buffer is free
        for slot in (0, 1):
            if self.pending[slot] is not None and self.output[slot] is None and now >= self.free_at[slot]:
                self.traceback[slot] = (self.pending[slot], now + keep + 4 + TRACEBACK_EXTRA)
                self.pending[slot] = None

        # next forward pass
        if self.running is None and self.finished is None and self.loaded is not None:
            pair, write = self.loaded
            if now >= write + 1:
                self.running = (pair, now)
                self.loaded = None

        if self.running is not None:
            self.busy_cycles += 1


def simulate(win_len, cycles, skid=100, out_ready_period=1):
    keep = win_len - 8
    burst = win_len // 2
    groups = -(-keep // GROUP)
    tiles = [Tile(win_len) for _ in range(ROWS * COLUMNS)]
    open_history = deque([[False] * len(tiles)] * (OPEN_DELAY + 1), maxlen=OPEN_DELAY + 1)
    bus_free = [0] * ROWS
    bus_busy = 0
    top_burst_end = [-1] * len(tiles)
    bursts = deque()

    received = 0
    in_ready = True
    next_pair = 0
    order = deque()
    max_order = 0
    max_chunks = 0

    request_slot = 0
    request_group = 0
    in_flight = deque()
    buffered = 0
    inputs = []
    outputs = []
    first_output = None

    for now in range(cycles):
        for tile in tiles:
            tile.step(now)
        open_history.append([tile.open_at(now) for tile in tiles])
        seen_open = open_history[0]

        # collector: returns in flight
        while in_flight and in_flight[0][0] <= now:
            buffered += in_flight.popleft()[1]

        # collector: one request per cycle, window A then B of the head pair
        if order:
            pair, index = order[0]
            tile = tiles[index]
            held = tile.output[request_slot]
            size = min(GROUP, keep - GROUP * request_group)
            in_flight_total = sum(count for _, count in in_flight)
            if (held is not None and held[0] == pair and now >= held[1]
                    and buffered + in_flight_total + size <= skid):
                in_flight.append((now + RETURN_DELAY, size))
                request_group += 1
                if request_group == groups:
                    tile.output[request_slot] = None
                    tile.free_at[request_slot] = now + FREE_DELAY
                    request_group = 0
                    request_slot ^= 1
                    if request_slot == 0:
                        order.popleft()

        # output beat
        output = 0
        if buffered >= BEAT and now % out_ready_period == 0:
            buffered -= BEAT
            output = BEAT
            if first_output is None:
                first_output = now
        outputs.append(output)

        # scheduler: pairs in order, row p mod 4, lowest open tile of the row
        row = next_pair % ROWS
        needed = 2 * keep * next_pair + 2 * keep + 4
        if received >= needed and now >= bus_free[row]:
            for column in range(COLUMNS):
                index = row * COLUMNS + column
                tile = tiles[index]
                if seen_open[index] and now > top_burst_end[index]:
                    lead = ENABLE_LEAD if tile.idle() else 0
                    tile.loaded = (next_pair, now + lead + WRITE_DELAY)
                    bus_free[row] = now + lead + burst
                    top_burst_end[index] = now + lead + burst
                    bursts.append((next_pair, now + lead + burst))
                    bus_busy += burst
                    order.append((next_pair, index))
                    max_order = max(max_order, len(order))
                    next_pair += 1
                    break

        # window buffer from the first chunk of the oldest pair still being sent
        while bursts and bursts[0][1] <= now:
            bursts.popleft()
        oldest_pair = bursts[0][0] if bursts else next_pair
        oldest_chunk = max(0, keep * oldest_pair // 2 - 1)
        chunks = -(-received // 4) - oldest_chunk
        max_chunks = max(max_chunks, chunks)

        # input beat
        accepted = BEAT if in_ready else 0
        received += accepted
        inputs.append(accepted)
        chunks = -(-received // 4) - oldest_chunk
        in_ready = chunks + 3 <= BUFFER_CHUNKS

    start = (first_output or 0) + 2000
    span = cycles - start
    return {
        "win_len": win_len,
        "tile_capacity": 16.0 * keep / win_len,
        "return_capacity": keep / groups,
        "input": sum(inputs[start:]) / span,
        "output": sum(outputs[start:]) / span,
        "tile_busy": sum(tile.busy_cycles for tile in tiles) / (len(tiles) * cycles),
        "bus_busy": bus_busy / (ROWS * cycles),
        "first_output": first_output,
        "max_chunks": max_chunks,
        "max_order": max_order,
        "input_stalls": inputs[start:].count(0),
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description="Symbols per cycle with a valid beat every cycle.")
    parser.add_argument("--cycles", type=int, default=30000)
    parser.add_argument("--skid", type=int, default=100, help="collector buffer in decisions")
    parser.add_argument("--lengths", type=int, nargs="+", default=[24, 28, 32])
    args = parser.parse_args(argv)

    print("collector buffer %d decisions, steady state from 2000 cycles after the first output"
          % args.skid)
    print("  L  tiles/cycle  return/cycle  input/cycle  output/cycle  input stalls  tile busy  "
          "row bus busy  first output  buffer chunks  order queue")
    ok = True
    for win_len in args.lengths:
        result = simulate(win_len, args.cycles, args.skid)
        print("%3d  %11.2f  %12.1f  %11.2f  %12.2f  %12d  %8.1f%%  %11.1f%%  %12d  %13d  %11d" % (
            win_len, result["tile_capacity"], result["return_capacity"], result["input"],
            result["output"], result["input_stalls"], 100 * result["tile_busy"], 100 * result["bus_busy"],
            result["first_output"], result["max_chunks"], result["max_order"]))
        ok = ok and result["input"] >= 10 and result["output"] >= 10
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
