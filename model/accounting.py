"""Input accounting of the node: BLOCKS_IN, FACTORS_IN, GROUPS and DROPPED across drains, roles and resets."""

from dataclasses import dataclass

from .dalby_model import (BLOCK_ROWS, FACTOR_BEATS, ERROR_BLOCK_LENGTH, ERROR_CHAIN_LENGTH, ERROR_TAG_MISMATCH,
                          MessageCutter, flatten, last_beats, pair_by_tag)

COUNTER_MODULUS = 1 << 32


class IdentityVoided(Exception):
    """The two points do not bound one stretch of traffic in one role."""


@dataclass(frozen=True)
class Point:
    """The four counters as one snapshot reads them, with the role and the count of core resets so far.

    drained is set for a point taken after ENABLE was cleared and the core reported idle, and for the
    zero point of a core reset, which holds nothing either.
    """
    first: bool
    last: bool
    blocks_in: int
    factors_in: int
    groups: int
    dropped: int
    resets: int
    drained: bool


def increases(before, after):
    """Increases of the four counters from one point to a later one, modulo 2^32."""
    return tuple((getattr(after, name) - getattr(before, name)) % COUNTER_MODULUS
                 for name in ("blocks_in", "factors_in", "groups", "dropped"))


def identity_holds(before, after):
    """The accounting identity on the increases between two drained points of one role.

    A middle or last node takes one block and one chain factor for each group it sends, so
    dB + dF = 2 dG + dD; a first node takes no chain factor, so dF = 0 and dB = dG + dD.
    """
    if not (before.drained and after.drained):
        raise IdentityVoided("the identity is stated between drained points only")
    if (before.first, before.last) != (after.first, after.last):
        raise IdentityVoided("the role changed between the two points")
    if before.resets != after.resets:
        raise IdentityVoided("a core reset lies between the two points")
    blocks, factors, groups, dropped = increases(before, after)
    if after.first:
        return factors == 0 and blocks == (groups + dropped) % COUNTER_MODULUS
    return (blocks + factors) % COUNTER_MODULUS == (2 * groups + dropped) % COUNTER_MODULUS


class CountingNode:
    """The node's counters over traffic, drains, role changes and core resets.

    Only tags are kept, and no job runs: the pairing and the length rule are those of node_run. A group
    counts when its local factor is reduced (first node) or merged, because at a drained point every
    such group has been sent.
    """

    def __init__(self, blocks_in=0, factors_in=0, groups=0, dropped=0):
        self.first = False
        self.last = False
        self.enabled = False
        self.errors = 0
        self.resets = 0
        self.trace = []
        self._clear(blocks_in, factors_in, groups, dropped)

    def _clear(self, blocks_in=0, factors_in=0, groups=0, dropped=0):
        self.blocks_in = blocks_in % COUNTER_MODULUS
        self.factors_in = factors_in % COUNTER_MODULUS
        self.groups = groups % COUNTER_MODULUS
        self.dropped = dropped % COUNTER_MODULUS
        self.channel = MessageCutter(BLOCK_ROWS)
        self.chain = MessageCutter(FACTOR_BEATS)
        self.locals_waiting = []
        self.chains_waiting = []

    def _count(self, name, amount):
        setattr(self, name, (getattr(self, name) + amount) % COUNTER_MODULUS)

    def point(self, drained=False):
        return Point(self.first, self.last, self.blocks_in, self.factors_in, self.groups, self.dropped,
                     self.resets, drained)

    @property
    def holding(self):
        return len(self.locals_waiting) + len(self.chains_waiting)

    @property
    def idle(self):
        """The core's idle state: no factor held and no message half received."""
        return self.holding == 0 and self.channel.between_messages and self.chain.between_messages

    def enable(self, first=False, last=False):
        """Write CTRL with ENABLE set. FIRST and LAST can change only while ENABLE is 0."""
        if self.enabled and (first, last) != (self.first, self.last):
            raise ValueError("FIRST and LAST are locked while ENABLE is 1")
        self.first = bool(first)
        self.last = bool(last)
        self.enabled = True

    def receive(self, channel_blocks=(), chain_messages=()):
        """Beats taken at the two inputs. A first node holds its chain input not ready and takes none."""
        if not self.enabled:
            raise ValueError("with ENABLE at 0 the node takes no input")
        channel_beats = flatten(channel_blocks)
        self._count("blocks_in", last_beats(channel_beats))
        blocks, dropped = self.channel.feed(channel_beats)
        if dropped:
            self.errors |= ERROR_BLOCK_LENGTH
            self._count("dropped", dropped)
        for block in blocks:
            if self.first:
                self._count("groups", 1)
                self.trace.append(("send", block[0].tag))
            else:
                self.locals_waiting.append((block[0].tag,))

        if not self.first:
            chain_beats = flatten(chain_messages)
            self._count("factors_in", last_beats(chain_beats))
            chains, dropped = self.chain.feed(chain_beats)
            if dropped:
                self.errors |= ERROR_CHAIN_LENGTH
                self._count("dropped", dropped)
            self.chains_waiting += [(chain[0].tag,) for chain in chains]

        for action, local, chain in pair_by_tag(self.locals_waiting, self.chains_waiting):
            if action == "merge":
                self._count("groups", 1)
            else:
                self.errors |= ERROR_TAG_MISMATCH
                self._count("dropped", 1)
            self.trace.append((action, (local or chain)[0]))

    def drain(self):
        """Clear ENABLE and wait for the core to report idle: every factor left unpaired is dropped.

        Returns the drained point. A message in progress is taken to its end before the core is
        idle, so its remaining beats must be received first.
        """
        if not (self.channel.between_messages and self.chain.between_messages):
            raise ValueError("a message is still coming in; its remaining beats come before the drain")
        self.enabled = False
        for tag, in self.locals_waiting:
            self.trace.append(("flush_local", tag))
        for tag, in self.chains_waiting:
            self.trace.append(("flush_chain", tag))
        self._count("dropped", self.holding)
        self.locals_waiting.clear()
        self.chains_waiting.clear()
        return self.point(drained=True)

    def core_reset(self):
        """rst_n: every counter and message state from zero. ENABLE, FIRST and LAST are bus-side and stay.

        Returns the zero point, which bounds the traffic after the reset as a drained point would, because
        nothing is held and every counter starts over.
        """
        self.resets += 1
        self._clear()
        return self.point(drained=True)
