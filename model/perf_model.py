#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# perf_model.py
# Cycle-level model of the crossbar, queues and banks
# -----------------------------------------------------------------------------

import random
from collections import deque
from dataclasses import dataclass, field

BANK_COUNT        = 8
WORDS_PER_BANK    = 256
SLICE_SIZE        = BANK_COUNT * WORDS_PER_BANK
LANES             = 4


# -----------------------------------------------------------------------------
# Configuration and results
# -----------------------------------------------------------------------------

@dataclass
class Config:
    queue_depth:        int   = 8
    enqueues_per_bank:  int   = 2
    # Two credits cover the 3-cycle loop from a head leaving to its credit's return.
    credits:            int   = 2
    egress_depth:       int   = 8
    remote_share:       float = 1 / 8
    remote_in_rate:     float = 0.25
    decoder_rate:       float = 1.0
    remote_arrivals:    tuple = None
    hot_indices:        int   = SLICE_SIZE
    banks_used:         int   = BANK_COUNT
    cycles:             int   = 40_000
    warmup:             int   = 4_000
    drain:              bool  = False
    seed:               int   = 1


@dataclass
class Result:
    config:             Config
    cycles:             int = 0
    bank_writes:        int = 0
    decoded_local:      int = 0
    decoded_remote:     int = 0
    remote_in:          int = 0
    merges:             int = 0
    decoder_stalls:     int = 0
    occupancy:          int = 0
    remote_latency_max: int = 0
    queue_max:          int = 0
    bitmap:             list = field(default_factory=list)
    expected:           list = field(default_factory=list)

    @property
    def updates_per_cycle(self):
        return self.bank_writes / self.cycles

    @property
    def decoded_per_cycle(self):
        return (self.decoded_local + self.decoded_remote) / self.cycles

    @property
    def remote_in_per_cycle(self):
        return self.remote_in / self.cycles

    @property
    def mean_occupancy(self):
        return self.occupancy / (self.cycles * BANK_COUNT)


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def simulate(config):
    """Run the workload and count what the banks write in the steady part.

    Each cycle, in this order: credits and bus arrivals land, every bank reads
    or writes, queue heads leave on a credit, the crossbar enqueues, and the
    decoder and the remote-in port load new work for the next cycle.
    """
    rng = random.Random(config.seed)
    result = Result(config)
    expected = [0] * SLICE_SIZE
    bitmap = [0] * SLICE_SIZE

    queues = [[] for _ in range(BANK_COUNT)]
    credits = [config.credits] * BANK_COUNT
    receive = [deque() for _ in range(BANK_COUNT)]
    pending_write = [None] * BANK_COUNT
    bus = deque()
    credit_return = deque()

    group = []
    egress = 0
    remote_lane = None
    remote_waiting = deque()

    def new_update(born=None):
        index = rng.randrange(config.hot_indices)
        bank = index & (BANK_COUNT - 1)
        index += bank % config.banks_used - bank
        mask = 1 << rng.randrange(64)
        expected[index] |= mask
        return (index & (BANK_COUNT - 1), index >> 3, mask, born)

    cycle = 0
    while True:
        generating = cycle < config.cycles
        counting = config.warmup <= cycle < config.cycles
        if not generating:
            empty = (not group and remote_lane is None and not remote_waiting and not bus
                     and all(not queue for queue in queues)
                     and all(not buffer for buffer in receive)
                     and all(write is None for write in pending_write))
            if empty or not config.drain:
                break

        # credits and bus arrivals
        while credit_return and credit_return[0][0] == cycle:
            credits[credit_return.popleft()[1]] += 1
        while bus and bus[0][0] == cycle:
            _, bank, word, mask, born = bus.popleft()
            receive[bank].append((word, mask, born))

        # banks: a read and its write take two cycles, never overlapped
        for bank in range(BANK_COUNT):
            if pending_write[bank] is not None:
                word, value, born = pending_write[bank]
                bitmap[word * BANK_COUNT + bank] = value
                pending_write[bank] = None
                if born is not None:
                    result.remote_latency_max = max(result.remote_latency_max, cycle + 1 - born)
                if counting:
                    result.bank_writes += 1
            elif receive[bank]:
                word, mask, born = receive[bank].popleft()
                pending_write[bank] = (word, bitmap[word * BANK_COUNT + bank] | mask, born)
                credit_return.append((cycle + 2, bank))

        # queue heads leave on a credit, with their contents as they stand
        departing = [bool(queues[bank]) and credits[bank] > 0 for bank in range(BANK_COUNT)]
        leaving = [tuple(queues[bank][0]) if departing[bank] else None
                   for bank in range(BANK_COUNT)]
        held = [len(queue) for queue in queues]
        accepted = [0] * BANK_COUNT

        # crossbar, remote lane first
        def offer(update):
            bank, word, mask, born = update
            if accepted[bank] >= config.enqueues_per_bank:
                return False
            queue = queues[bank]
            first_open = 1 if departing[bank] else 0
            for entry in queue[first_open:held[bank]]:
                if entry[0] == word:
                    entry[1] |= mask
                    if entry[2] is None:
                        entry[2] = born
                    accepted[bank] += 1
                    if counting:
                        result.merges += 1
                    return True
            # A departing head keeps its slot until the end of the cycle.
            if len(queue) >= config.queue_depth:
                return False
            queue.append([word, mask, born])
            accepted[bank] += 1
            return True

        if remote_lane is not None and offer(remote_lane):
            remote_lane = None
            if counting:
                result.remote_in += 1
        group = [update for update in group if not offer(update)]

        # departures onto the bank buses
        for bank in range(BANK_COUNT):
            if departing[bank]:
                queues[bank].pop(0)
                word, mask, born = leaving[bank]
                credits[bank] -= 1
                bus.append((cycle + 1, bank, word, mask, born))
        if counting:
            result.occupancy += sum(len(queue) for queue in queues)
            result.queue_max = max(result.queue_max, max(len(queue) for queue in queues))

        # remote egress, one record a cycle
        if egress:
            egress -= 1

        # remote-in port
        if config.remote_arrivals is None:
            arriving = generating and rng.random() < config.remote_in_rate
        else:
            arriving = cycle in config.remote_arrivals
        if arriving:
            remote_waiting.append(new_update())
        if remote_lane is None and remote_waiting:
            bank, word, mask, _ = remote_waiting.popleft()
            remote_lane = (bank, word, mask, cycle + 1)

        # decoder: a new group only once every lane of the last one is taken
        decoding = config.decoder_rate >= 1 or rng.random() < config.decoder_rate
        if not group and generating and decoding:
            remote_lanes = 0
            local_lanes = []
            for _ in range(LANES):
                if rng.random() < config.remote_share:
                    remote_lanes += 1
                else:
                    local_lanes.append(None)
            if egress + remote_lanes <= config.egress_depth:
                egress += remote_lanes
                group = [new_update() for _ in local_lanes]
                if counting:
                    result.decoded_local += len(group)
                    result.decoded_remote += remote_lanes
            elif counting:
                result.decoder_stalls += 1

        cycle += 1

    result.cycles = config.cycles - config.warmup
    result.bitmap = bitmap
    result.expected = expected
    return result


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

def main():
    rows = [(depth, 2) for depth in (4, 6, 8, 10, 12)] + [(depth, 1) for depth in (4, 8, 12)]
    print("Sustained rate, 4 decoder lanes + 1 remote lane into 8 banks")
    print("(7/8 local, 1/8 remote decoded, remote-in 0.25 per cycle, seed 1)")
    print()
    print(f"{'depth':>5}  {'enq/bank':>8}  {'updates/cycle':>13}  {'decoded/cycle':>13}"
          f"  {'remote-in/cycle':>15}  {'merges':>6}  {'queue fill':>10}")
    for depth, enqueues in rows:
        result = simulate(Config(queue_depth=depth, enqueues_per_bank=enqueues))
        print(f"{depth:>5}  {enqueues:>8}  {result.updates_per_cycle:>13.3f}"
              f"  {result.decoded_per_cycle:>13.3f}  {result.remote_in_per_cycle:>15.3f}"
              f"  {result.merges:>6}  {result.mean_occupancy:>10.2f}")


if __name__ == "__main__":
    main()
