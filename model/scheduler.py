"""Deficit round robin grant order of the segment scheduler."""

from lane import TUNNEL_SOURCE

CREDIT_LIMIT = 4095


class Scheduler:
    """Credits and pointer of the scheduler; sources are stream numbers and 7 for the tunnel."""

    def __init__(self, quanta):
        # quanta: one per source in grant order, the streams from 0 upwards then the tunnel
        self.sources = list(range(len(quanta) - 1)) + [TUNNEL_SOURCE]
        self.quanta = dict(zip(self.sources, quanta))
        self.credits = dict.fromkeys(self.sources, 0)
        self.pointer = 0
        self.refills = 0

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

    def cycle(self, lane0=None, lane1=None, waiting0=None, waiting1=None):
        """One cycle: lane 0 is decided first, lane 1 on the state that lane 0 left."""
        return self.decide(lane0 or {}, waiting0), self.decide(lane1 or {}, waiting1)


def quanta_from_weights(weights, enables, tunnel_weight):
    quanta = [16 * weight if weight and enabled else 16 for weight, enabled in zip(weights, enables)]
    return quanta + [16 * tunnel_weight if tunnel_weight else 16]
