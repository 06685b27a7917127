"""Deficit round robin grant order of the segment scheduler."""

from lane import TUNNEL_SOURCE

CREDIT_LIMIT = 4095
DUE_FRAMES = 4


class Scheduler:
    """Credits and pointer of the scheduler; sources are stream numbers and 7 for the tunnel.

    With tunnel_wait_limit (the ECO revisions) a tunnel that has waited four frames takes lane 0's
    next grant outside the credits."""

    def __init__(self, quanta, tunnel_wait_limit=False):
        # quanta: one per source in grant order, the streams from 0 upwards then the tunnel
        self.sources = list(range(len(quanta) - 1)) + [TUNNEL_SOURCE]
        self.quanta = dict(zip(self.sources, quanta))
        self.credits = dict.fromkeys(self.sources, 0)
        self.pointer = 0
        self.refills = 0
        self.tunnel_wait_limit = tunnel_wait_limit
        self.wait = 0
        self.forced = 0

    def _first_positive(self, eligible):
        count = len(self.sources)
        for step in range(count):
            source = self.sources[(self.pointer + step) % count]
            if source in eligible and self.credits[source] > 0:
                return source
        return None

    def _refill(self, waiting):
        self.refills += 1
        for source in self.sources:
            if source in waiting:
                self.credits[source] = min(self.credits[source] + self.quanta[source], CREDIT_LIMIT)
            else:
                self.credits[source] = self.quanta[source]

    def decide(self, eligible, waiting=None):
        """Grant one lane; eligible maps each eligible source to its segment length in bytes."""
        if not eligible:
            return None
        winner = self._first_positive(eligible)
        if winner is None:
            self._refill(set(eligible) | set(waiting or ()))
            winner = self._first_positive(eligible)
            # A refill can leave every eligible credit at or below zero, and then no grant is made.
            if winner is None:
                return None
        self.credits[winner] -= eligible[winner]
        self.pointer = (self.sources.index(winner) + 1) % len(self.sources)
        return winner

    @property
    def tunnel_due(self):
        return self.tunnel_wait_limit and self.wait == DUE_FRAMES

    def cycle(self, lane0=None, lane1=None, waiting0=None, waiting1=None, frame_end=False):
        """One cycle: lane 0 is decided first, lane 1 on the state that lane 0 left.

        waiting0 holds the sources with bytes not yet granted at the start of the cycle, and the
        tunnel waits when it is among them or eligible on a lane. frame_end marks frame cycle 50."""
        lane0 = lane0 or {}
        lane1 = lane1 or {}
        tunnel_waiting = TUNNEL_SOURCE in set(lane0) | set(lane1) | set(waiting0 or ())
        if self.tunnel_due and TUNNEL_SOURCE in lane0:
            grants = TUNNEL_SOURCE, self._after_forced_grant(lane1, waiting1)
        else:
            grants = self.decide(lane0, waiting0), self.decide(lane1, waiting1)

        # frames waited by the tunnel
        if self.tunnel_wait_limit:
            if TUNNEL_SOURCE in grants:
                self.wait = 0
            elif tunnel_waiting and frame_end and self.wait < DUE_FRAMES:
                self.wait += 1
        return grants

    def _after_forced_grant(self, lane1, waiting1):
        # The forced grant charges no credit and makes no refill. Lane 1 then decides as after a
        # tunnel win, from stream 0 and without the tunnel, which still counts as waiting.
        self.forced += 1
        self.pointer = (self.sources.index(TUNNEL_SOURCE) + 1) % len(self.sources)
        others = {source: length for source, length in lane1.items() if source != TUNNEL_SOURCE}
        return self.decide(others, set(waiting1 or ()) | {TUNNEL_SOURCE})


def quanta_from_weights(weights, enables, tunnel_weight):
    quanta = [16 * weight if weight and enabled else 16 for weight, enabled in zip(weights, enables)]
    return quanta + [16 * tunnel_weight if tunnel_weight else 16]
