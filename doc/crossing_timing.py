#!/usr/bin/env python3
"""Wait states and read spacing of the register crossing, from its cycle counts.

This is the derivation of the figures that the Covellite-EQ interface gives
under AHB-Lite slave (wait states) and Conflicts (MSE_SUM and MSE_COUNT read
while windows complete). It reads no file of the design: the cycle counts
below are taken from the RTL by hand, as the comments say.

It prints, for each clock pair:
  * the closed-form bounds of the interface, in hclk and clk cycles plus the
    crossing paths' delays;
  * the least and greatest wait states of an event model of the handshake,
    searched over the phase of the two clocks, the path delays (0, half and
    all of their bound) and, for every level that crosses, whether its
    synchronizer takes one more cycle;
  * the greatest spacing, in clk cycles, of two MSE_COUNT reads with an
    MSE_SUM read between them, back to back.

The model is a reading of the RTL, not a simulation of it. Without extra
synchronizer cycles and with no path delay it gives 8 or 9 wait states for a
tile or tile link register and 6 or 7 for MSE_WINDOW at the func clocks,
which are the figures that the testbench sees.

Usage: python3 doc/crossing_timing.py [--steps N]
"""

import argparse
import itertools
import math

EPS = 1e-9

# Compute-side cycles from the edge that accepts a request (the command
# registers of cfg_crossing) to the edge at which cfg_crossing raises the
# acknowledge: global_config registers link_select (1), tile_link's
# command_stage takes 3 edges and link_reply_valid 1, reply_group 1,
# global_config's reply_valid 1, and cfg_crossing's state machine 1.
K_TILE = 8
# MSE_WINDOW: global_config's global_reply_valid (1) and reply_valid (1), and
# the state machine (1).
K_WINDOW = 3

GRADES = {"g17": 0.941, "g19": 0.842}
HCLK = 2.5


def next_edge(time, phase, period):
    """First edge of the grid phase + m * period strictly after time."""
    m = math.floor((time - phase) / period + EPS) + 1
    return phase + m * period


def accesses(t_clk, t_hclk, phase, d_req, d_ack, k, extra, count, idle=0):
    """Back-to-back accesses through cfg_crossing and ahb_slave.

    extra[i] gives, for access i, whether the synchronizer takes one more
    cycle for the rise of request, the rise of acknowledge, the fall of
    request and the fall of acknowledge. Returns the wait states of each
    access and the clk edge at which each request is first sampled high
    (a compute-side read samples its register a fixed number of clk edges
    after that one).
    """
    h0 = 0.0                    # hclk edge that samples the address phase
    ack_seen_low = -1e9         # hclk edge after which acknowledge_seen is 0
    waits, samples = [], []
    for i in range(count):
        rise_req, rise_ack, fall_req, fall_ack = extra[i]
        # ahb_slave: REMOTE_DATA in the cycle after h0, so cfg_crossing sets
        # pending at h0 + 1 and raises request at the first edge from h0 + 2
        # on that follows a cycle with acknowledge_seen low.
        raise_req = max(h0 + 2 * t_hclk, ack_seen_low + t_hclk)
        raise_req = math.ceil(raise_req / t_hclk - EPS) * t_hclk
        # u_request_sync: first stage at c1, request_seen after c1 + 1, the
        # command registers accept at c1 + 2, acknowledge rises k edges on.
        c1 = next_edge(raise_req + d_req, phase, t_clk) + (t_clk if rise_req else 0)
        ack_rise = c1 + (k + 2) * t_clk
        # u_acknowledge_sync: first stage at a1, acknowledge_seen after
        # a1 + 1, response_done in that cycle, so hreadyout rises at a1 + 2.
        a1 = next_edge(ack_rise + d_ack, 0.0, t_hclk) + (t_hclk if rise_ack else 0)
        done = a1 + 2 * t_hclk
        waits.append(round((done - h0) / t_hclk))
        samples.append(c1)
        # Return phase: request falls at done; RETURN sees it withdrawn two
        # edges after its first stage and drops acknowledge.
        c1_fall = next_edge(done + d_req, phase, t_clk) + (t_clk if fall_req else 0)
        ack_fall = c1_fall + 2 * t_clk
        a1_fall = next_edge(ack_fall + d_ack, 0.0, t_hclk) + (t_hclk if fall_ack else 0)
        ack_seen_low = a1_fall + t_hclk
        # The next address phase lies in the cycle in which hreadyout is
        # high, after idle cycles if any.
        h0 = done + t_hclk + idle * t_hclk
    return waits, [round((b - a) / t_clk) for a, b in zip(samples, samples[1:])]


def bounds(t_clk, t_hclk, k, delay):
    """Closed-form bounds; delay is the request and acknowledge paths' sum."""
    idle = (6 * t_hclk + (k + 4) * t_clk + delay) / t_hclk
    after = (7 * t_hclk + (k + 8) * t_clk + 2 * delay) / t_hclk
    spacing = 2 * ((k + 8) * t_clk + 8 * t_hclk + 2 * delay) / t_clk
    return math.floor(idle + EPS), math.floor(after + EPS), math.floor(spacing + EPS)


def search(t_clk, t_hclk, k, path_bound, steps, extras):
    delays = [0.0, path_bound / 2, path_bound] if path_bound > 0 else [0.0]
    options = list(itertools.product([0, 1], repeat=4)) if extras else [(0, 0, 0, 0)]
    least, idle_most, after_most, spacing_most = 99, 0, 0, 0
    for step in range(steps):
        phase = t_clk * (step + 0.5) / steps
        for d_req in delays:
            for d_ack in delays:
                for first in options:
                    for second in options:
                        waits, _ = accesses(t_clk, t_hclk, phase, d_req, d_ack, k, [first, second], 2)
                        idle_most = max(idle_most, waits[0])
                        after_most = max(after_most, waits[1])
                        least = min(least, waits[0], waits[1])
                        if k != K_TILE:
                            continue
                        # MSE_COUNT, MSE_SUM, MSE_COUNT after an earlier access
                        # Only the rise of its request moves the last read
                        for third in ((0, 0, 0, 0), (1, 0, 0, 0)) if extras else ((0, 0, 0, 0),):
                            _, gaps = accesses(t_clk, t_hclk, phase, d_req, d_ack, k,
                                               [(0, 0, 0, 0), first, second, third], 4)
                            spacing_most = max(spacing_most, gaps[1] + gaps[2])
    return least, idle_most, after_most, spacing_most


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--steps", type=int, default=60, help="clock phases searched")
    args = parser.parse_args()
    pairs = [(name, t_clk, HCLK, t_clk) for name, t_clk in GRADES.items()]
    # Other pairs in the relation T(clk) <= T(hclk) - 0.471 ns, with the
    # 17 GBd grade's path bound
    pairs += [("relation", 2.029, 2.5, 0.941), ("relation", 9.529, 10.0, 0.941)]
    print("pair      clk(ns) hclk(ns) register    nominal  model idle/after  bound idle/after  "
          "spacing model/bound")
    for name, t_clk, t_hclk, path_bound in pairs:
        for label, k in (("tile", K_TILE), ("MSE_WINDOW", K_WINDOW)):
            nominal = search(t_clk, t_hclk, k, 0.0, args.steps, False)
            worst = search(t_clk, t_hclk, k, path_bound, args.steps, True)
            idle, after, spacing = bounds(t_clk, t_hclk, k, 2 * path_bound)
            spacing_text = f"{worst[3]}/{spacing}" if k == K_TILE else "-"
            print(f"{name:9} {t_clk:7.3f} {t_hclk:8.3f} {label:11} {nominal[0]:>3}-{max(nominal[1], nominal[2]):<3}  "
                  f"{worst[1]:>9}/{worst[2]:<6}  {idle:>10}/{after:<6}  {spacing_text}")


if __name__ == "__main__":
    main()
