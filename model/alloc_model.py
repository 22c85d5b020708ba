#!/usr/bin/env python3
"""Cycle model of bank allocation and site flow, giving the sustained site rate."""

import argparse
import pathlib
import sys
from collections import defaultdict, deque
from dataclasses import dataclass

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cdm_model as cdm  # noqa: E402

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
DEFAULT_CASE = REPOSITORY / "tests" / "cases" / "workload"

BANKS = 16
ALL_BANKS = (1 << BANKS) - 1
READ_LATENCY = 6
RELEASE_CYCLES = 1
COPY_CYCLES = 8
ROB_DEPTH = 32
HELD = 1 << 62


@dataclass
class Job:
    tile: int
    index: int
    window_error: bool
    out_of_tol: bool
    measured: bool
    tag: int = 0
    buffer: int = 0
    ready: int = HELD


class Lane:
    def __init__(self, index):
        self.index = index
        self.next = None
        self.next_from = 0
        self.pending = None
        self.fetching = None
        self.need = 0
        self.buffer_free = [0, 0]
        self.result_cycles = set()


def load_workload(case, repeat):
    """Per tile, the (window error, out of tolerance, measured) flags of each site, from res.hex."""
    tiles = defaultdict(list)
    for line in (case / "res.hex").read_text().split():
        result = cdm.unpack_result(int(line, 16))
        tiles[result["tile"]].append(result)
    lists = []
    for _ in range(repeat):
        for number in sorted(tiles):
            lists.append([(bool(r["window_error"]), bool(r["out_of_tol"]),
                           not (r["no_edge"] or r["window_error"])) for r in tiles[number]])
    return lists


class Block:
    def __init__(self, lists, lanes=8, measure_cycles=8, ingest=True):
        self.lists = lists
        self.lanes = [Lane(i) for i in range(lanes)]
        self.measure_cycles = measure_cycles
        self.ingest = ingest
        self.events = defaultdict(list)

        # streams and halves
        self.pixel_half_free = [0, 0]
        self.site_half_free = [0, 0]
        self.pixel_tile = 0
        self.pixel_beat = 0
        self.pixel_end = {}
        self.list_end = {}
        self.next_list = 0
        self.outstanding = defaultdict(int)

        # dispatcher
        self.dispatch_tile = 0
        self.dispatch_queue = deque()
        self.next_tag = 0
        self.last_lane = lanes - 1
        self.in_flight = 0

        # collector
        self.rob = {}
        self.retire_tag = 0
        self.copy_until = 0
        self.profile_count = 0
        self.retired = defaultdict(int)
        self.last_retire = {}

    # Streams

    def step_ingest(self, t):
        """Take a beat at t and return its two banks, which no lane may be granted at t."""
        if self.pixel_tile >= len(self.lists):
            return 0
        half = self.pixel_tile % 2
        if self.pixel_beat == 0 and self.pixel_half_free[half] > t:
            return 0
        if self.pixel_beat == 0:
            self.pixel_half_free[half] = HELD
        if not self.ingest:
            self.pixel_end[self.pixel_tile] = t
            self.pixel_tile += 1
            return 0

        (bx_a, by), (bx_b, _) = cdm.beat_blocks(self.pixel_beat)
        mask = (1 << cdm.bank_of(bx_a, by)) | (1 << cdm.bank_of(bx_b, by))
        self.pixel_beat += 1
        if self.pixel_beat == cdm.BEATS_PER_TILE:
            self.pixel_end[self.pixel_tile] = t
            self.pixel_tile += 1
            self.pixel_beat = 0
        return mask

    def step_loader(self, t):
        """Lists arrive one descriptor a cycle into a free site half."""
        number = self.next_list
        if number >= len(self.lists) or self.site_half_free[number % 2] > t:
            return
        self.site_half_free[number % 2] = HELD
        self.list_end[number] = t + max(1, len(self.lists[number])) - 1
        self.next_list += 1

    def step_pairing(self, t):
        number = self.dispatch_tile
        if self.dispatch_queue or number >= len(self.lists):
            return
        if self.pixel_end.get(number, HELD) >= t or self.list_end.get(number, HELD) >= t:
            return
        jobs = [Job(number, index, *flags) for index, flags in enumerate(self.lists[number])]
        self.dispatch_queue.extend(jobs)
        self.outstanding[number] = len(jobs)
        self.dispatch_tile += 1
        if not jobs:
            self.site_half_free[number % 2] = t + 1
            self.pixel_half_free[number % 2] = t + 1

    def words_received(self, job, t):
        self.outstanding[job.tile] -= 1
        if self.outstanding[job.tile] == 0:
            self.pixel_half_free[job.tile % 2] = t + 1

    # Lanes

    def start_sites(self, t):
        for lane in self.lanes:
            job = lane.next
            if job is None or lane.pending is not None or lane.next_from > t:
                continue
            if job.window_error:
                if t in lane.result_cycles:
                    continue
                lane.result_cycles.add(t)
                job.ready = t + 1
                lane.next = None
                self.words_received(job, t)
                continue
            for buffer in range(2):
                if lane.buffer_free[buffer] <= t:
                    lane.buffer_free[buffer] = HELD
                    job.buffer = buffer
                    lane.pending = job
                    lane.next = None
                    break

    def allocate(self, t, mask):
        """Wrapped-diagonal matching from the rotating priority counter."""
        granted_banks = mask
        waiting = [lane for lane in self.lanes if lane.need]
        grants = {}
        priority = t % BANKS
        for step in range(BANKS):
            if not waiting:
                break
            diagonal = (priority + step) % BANKS
            still_waiting = []
            for lane in waiting:
                bit = 1 << ((lane.index + diagonal) % BANKS)
                if lane.need & bit and not granted_banks & bit:
                    granted_banks |= bit
                    grants[lane.index] = bit
                else:
                    still_waiting.append(lane)
            waiting = still_waiting
        return grants

    def take_grants(self, t, grants):
        for lane in self.lanes:
            bit = grants.get(lane.index, 0)
            if bit:
                lane.need &= ~bit
                if lane.need == 0:
                    self.fetch_done(lane, lane.fetching, t)
                    lane.fetching = None

            # fetch_ack when the vector is empty or empties in this cycle
            if lane.pending is not None and lane.need == 0:
                lane.fetching = lane.pending
                lane.pending = None
                lane.need = ALL_BANKS

    def fetch_done(self, lane, job, last_grant):
        arrival = last_grant + READ_LATENCY
        result = arrival + self.measure_cycles
        self.events[arrival].append(lambda t: self.words_received(job, t))
        lane.result_cycles.add(result)
        job.ready = result + 1
        if not (job.out_of_tol and job.measured):
            lane.buffer_free[job.buffer] = result + RELEASE_CYCLES + 1

    # Dispatcher

    def dispatch(self, t, free_lanes, in_flight):
        if not self.dispatch_queue or in_flight >= ROB_DEPTH or not free_lanes:
            return
        count = len(self.lanes)
        order = [(self.last_lane + 1 + k) % count for k in range(count)]
        index = next((i for i in order if i in free_lanes), None)
        if index is None:
            return
        job = self.dispatch_queue.popleft()
        job.tag = self.next_tag
        self.rob[job.tag] = (job, self.lanes[index])
        self.next_tag += 1
        self.in_flight += 1
        self.last_lane = index

        # the registered hand-over reaches the lane in the next cycle
        lane = self.lanes[index]
        lane.next = job
        lane.next_from = t + 2

        if not self.dispatch_queue:
            self.site_half_free[job.tile % 2] = t + 1

    # Collector

    def retire(self, t):
        entry = self.rob.get(self.retire_tag)
        if entry is None or t < self.copy_until:
            return
        job, lane = entry
        if job.ready > t:
            return

        # the statistics unit reads in even cycles only
        if job.measured and t % 2:
            return

        del self.rob[self.retire_tag]
        self.retire_tag += 1
        self.in_flight -= 1
        self.retired[job.tile] += 1
        self.last_retire[job.tile] = t
        if job.out_of_tol and job.measured:
            if self.profile_count < cdm.PROFILE_ENTRIES:
                self.profile_count += 1
                self.copy_until = t + 1 + COPY_CYCLES
                lane.buffer_free[job.buffer] = t + COPY_CYCLES + RELEASE_CYCLES + 1
            else:
                lane.buffer_free[job.buffer] = t + RELEASE_CYCLES + 1

    # Cycle loop

    def run(self, limit=None):
        total = sum(len(sites) for sites in self.lists)
        limit = limit or 64 * total + 4 * cdm.BEATS_PER_TILE * len(self.lists)
        t = 0
        while self.retire_tag < total:
            if t > limit:
                raise RuntimeError(f"no progress after {limit} cycles")
            for event in self.events.pop(t, ()):
                event(t)
            free_lanes = {lane.index for lane in self.lanes if lane.next is None}
            in_flight = self.in_flight

            mask = self.step_ingest(t)
            self.step_loader(t)
            self.step_pairing(t)
            self.start_sites(t)
            self.take_grants(t, self.allocate(t, mask))
            self.retire(t)
            self.dispatch(t, free_lanes, in_flight)
            for lane in self.lanes:
                lane.result_cycles.discard(t)
            t += 1
        return t

    def sustained_rate(self):
        """Sites per cycle between the end of the first tile and the end of the last but one."""
        last = len(self.lists) - 2
        sites = sum(self.retired[tile] for tile in range(1, last + 1))
        cycles = self.last_retire[last] - self.last_retire[0]
        return sites / cycles


def measure(lists, lanes, measure_cycles, ingest):
    block = Block(lists, lanes, measure_cycles, ingest)
    cycles = block.run()
    rate = block.sustained_rate()
    return {
        "lanes": lanes,
        "measure": measure_cycles,
        "ingest": "full" if ingest else "idle",
        "rate": rate,
        "percent": 100.0 * rate / (lanes / BANKS),
        "cycles": cycles,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", type=pathlib.Path, default=DEFAULT_CASE)
    parser.add_argument("--repeat", type=int, default=2, help="passes over the case's tiles")
    parser.add_argument("--lanes", type=int, nargs="+", default=[8, 7, 6])
    parser.add_argument("--measure", type=int, nargs="+", default=[8, 16])
    arguments = parser.parse_args()

    lists = load_workload(arguments.case, arguments.repeat)
    if len(lists) < 3:
        sys.exit("the rate needs at least three tiles")
    print(f"{len(lists)} tiles, {sum(map(len, lists))} sites")
    print(f"{'lanes':>5} {'measure':>7} {'ingest':>6} {'sites/cycle':>11} {'% of LANES/16':>13} "
          f"{'cycles':>7}")
    for lanes in arguments.lanes:
        for measure_cycles in arguments.measure:
            for ingest in (True, False):
                row = measure(lists, lanes, measure_cycles, ingest)
                print(f"{row['lanes']:>5} {row['measure']:>7} {row['ingest']:>6} {row['rate']:>11.4f} "
                      f"{row['percent']:>13.1f} {row['cycles']:>7}")


if __name__ == "__main__":
    main()
