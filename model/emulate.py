# ============================================================================
# emulate.py  Dumps of an ideal device for a scenario
# ============================================================================
import json
import os
import sys

from .dump import (CHANNELS, FLAG_CUT, FLAG_LAST, PACKETS_PER_CHANNEL, Network, PacketHeader,
                   dump_packet, packet_layout, packet_wire_seconds)
from .integration import Grid
from .lane import LINKS
from .receiver import simulate
from .runlog import scheduled_resets
from .scenario import Case, ScenarioError, load
from .settle import TICK0_S, write_weight_log
from .sums import integration_words

DUMP_DELAY_S = 256 * 8e-9 + 2.0e-6
NOT_SETTLED = 1 << 7


def device_view(scenario, relock_slots=0, startup_slots=0):
    """Scenario as seen by a device that needs `relock_slots` slots to lock a
    link again after it was lost and `startup_slots` to lock at power-up. The
    frames sent do not change, only which of them reach the link FIFOs."""
    view = json.loads(json.dumps(scenario))
    events = []
    for event in view.get("events", []):
        if event["type"] == "clock_stop":
            event = dict(event, to_sample=min(event["to_sample"] + relock_slots, view["samples"] - 1))
        elif event["type"] in ("rx_reset", "board_reset") and relock_slots:
            links = [event["link"]] if event["type"] == "rx_reset" else list(LINKS)
            for link in links:
                events.append({"type": "clock_stop", "link": link, "from_sample": event["sample"],
                               "to_sample": min(event["sample"] + relock_slots, view["samples"] - 1)})
            if event["type"] == "rx_reset":
                continue
        events.append(event)
    if startup_slots:
        for link in LINKS:
            events.append({"type": "clock_stop", "link": link, "from_sample": 0,
                           "to_sample": startup_slots - 1})
    view["events"] = events
    return view


def closed_integrations(case, timeline):
    """Integrations closed at a boundary in the nominal run, in order."""
    grid = Grid(case.length, case.scenario["ppm"]["board"])
    closed = []
    for kind, index in timeline.order:
        if kind == "reset":
            grid.reset()
        elif kind == "charge":
            charge = timeline.charges[index]
            grid.charge(charge.sample, charge.flags)
        else:
            release = timeline.releases[index]
            outcome = grid.release(release.sample, release.time, index)
            if outcome.closed is not None:
                closed.append(outcome.closed)
    return closed


def emulated_sets(case, timeline, closed):
    """Sets of an ideal device without a loop, as (start, end) in seconds
    after slot 0's tick, and status bit 7 of every closed integration.
    Without a commit the tag stays 0, so no set is sent and nothing is
    solved."""
    return [], {id(integration): NOT_SETTLED for integration in closed}


def emulate(case, network=None, view=None, marks=None):
    """(seconds after slot 0's tick, frame bytes) of every dump frame that an
    ideal device sends. With a view (see device_view) the releases come from
    that scenario. `marks` gives the status and configuration tag of an
    integration, and may add its reference beams (x, y), by default its own
    status with bit 7 from emulated_sets."""
    network = network or Network()
    timeline = simulate(case if view is None else Case(view))
    closed = closed_integrations(case, timeline)
    tick = timeline.tick
    if marks is None:
        _, bits = emulated_sets(case, timeline, closed)

        def marks(integration):
            return integration.status | bits[id(integration)], 0

    # An Ethernet transmit reset loses the frame on the wire and the two
    # queued behind it
    core_resets = sorted(reset.time for reset in timeline.resets)
    queued = 2 * packet_wire_seconds(packet_layout(0)[1])
    eth_resets = [(reset.start - queued, reset.end) for reset in scheduled_resets(case, tick)
                  if reset.domain == "eth_tx"]
    eth_resets += [(event["sample"] * tick, event["sample"] * tick + 1e-6)
                   for event in case.events_of("board_reset")]

    frames = []
    identification = 0
    last_sent = float("-inf")
    busy_until = 0.0
    for number, integration in enumerate(closed):
        mark = marks(integration)
        status, tag = mark[:2]
        words = integration_words(case, timeline.release_slots(integration.releases),
                                  mark[2] if len(mark) > 2 else None)
        start = max(integration.close_time + DUMP_DELAY_S, busy_until)
        next_close = closed[number + 1].close_time if number + 1 < len(closed) else float("inf")
        reset_at = next((time for time in core_resets if time > integration.close_time), float("inf"))
        time = start
        stop = False
        for channel in range(CHANNELS):
            for index in range(PACKETS_PER_CHANNEL):
                first, count = packet_layout(index)
                if time >= reset_at:
                    stop = True
                    break
                final = channel == CHANNELS - 1 and index == PACKETS_PER_CHANNEL - 1
                cut = not final and time + packet_wire_seconds(count) >= next_close
                flags = (FLAG_LAST if final or cut else 0) | (FLAG_CUT if cut else 0)
                header = PacketHeader(integration.number, integration.first_sample, integration.length,
                                      status, tag, channel, flags, index, first, count)
                # A packet lost to an Ethernet reset still took its identification
                if any(last_sent < reset <= time for reset in core_resets):
                    identification = 0
                if not any(low <= time < high for low, high in eth_resets):
                    frames.append((time, dump_packet(header, words[channel, first:first + count],
                                                     network, identification)))
                identification = (identification + 1) & 0xFFFF
                last_sent = time
                time += packet_wire_seconds(count)
                if cut:
                    stop = True
                    break
            if stop:
                break
        busy_until = time
    return frames


def write_dump(path, frames):
    with open(path, "w") as handle:
        for time, frame in frames:
            handle.write("%d %s\n" % (round((time + TICK0_S) * 1e9), frame.hex()))


def write_emulated_weight_log(path, case, view=None):
    """weight_receiver.log beside an emulated dump, with the sets of
    emulated_sets."""
    timeline = simulate(case if view is None else Case(view))
    sets, _ = emulated_sets(case, timeline, closed_integrations(case, timeline))
    write_weight_log(path, [((end + TICK0_S) * 1e12, number, (start + TICK0_S) * 1e12, None)
                            for number, (start, end) in enumerate(sets)])


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    if len(argv) != 2:
        print("usage: python3 -m model.emulate SCENARIO.json DUMPFILE", file=sys.stderr)
        return 2
    try:
        case = Case(load(argv[0]))
    except ScenarioError as error:
        print("emulate: %s" % error, file=sys.stderr)
        return 2
    frames = emulate(case)
    write_dump(argv[1], frames)
    write_emulated_weight_log(os.path.join(os.path.dirname(os.path.abspath(argv[1])), "weight_receiver.log"), case)
    print("emulate: %d frames" % len(frames))
    return 0


if __name__ == "__main__":
    sys.exit(main())
