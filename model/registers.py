from dataclasses import dataclass

# MAP
CTRL = 0x00
GEOM = 0x04
MATCH = 0x08
FUSE = 0x0C
STATUS = 0x10
CENTRE = 0x14
ERROR = 0x18
ID = 0x1C
STATS = 0x20

ID_CODE = 0x7452
REVISION = 0x13


@dataclass
class Copies:
    """The core's last status as the APB side holds it."""

    ready: bool = False
    busy: bool = False
    frames: int = 0
    centre: int = 0
    rejected: int = 0


class Registers:
    """The register file at the APB port, with the core's reset state as the APB side sees it."""

    def __init__(self, lanes=2):
        self.lanes = lanes
        self.core_up = True
        self.apb_reset()

    # RESETS AND STATUS
    def apb_reset(self):
        self.run = 0
        self.geom = 0x0810
        self.match = 0x0808
        self.fuse = 0x0040_0002
        self.errors = 0
        self.copies = Copies()

    def core_reset(self):
        self.core_up = False
        self.run = 0
        self.copies = Copies()

    def core_release(self):
        self.core_up = True

    def status_arrives(self, busy, frames, centre, rejected, errors=0):
        self.copies = Copies(True, bool(busy), frames & 0xFFFF, centre & 0xFFFF_FFFF, rejected & 0x3FF_FFFF)
        self.errors |= errors & 0x7

    # ACCESSES
    def read(self, address):
        """Returns (prdata, pslverr). A read with pslverr returns 0."""
        copies = self.copies
        offset = address & 0xFFC
        if offset == CTRL:
            return self.run, False
        if offset == GEOM:
            return self.geom, False
        if offset == MATCH:
            return self.match, False
        if offset == FUSE:
            return self.fuse, False
        if offset == STATUS:
            if not (copies.ready and self.core_up):
                return 0, False
            return (copies.frames << 16) | (int(copies.busy) << 1) | 1, False
        if offset == CENTRE:
            if not self.core_up:
                return 0, True
            return (copies.centre if copies.ready else 0), False
        if offset == ERROR:
            return self.errors, False
        if offset == ID:
            return (ID_CODE << 16) | (REVISION << 8) | self.lanes, False
        if offset == STATS:
            if not self.core_up:
                return 0, True
            return (copies.rejected if copies.ready else 0), False
        return 0, True

    def write(self, address, data):
        """Returns pslverr. A write with pslverr changes nothing."""
        offset = address & 0xFFC
        if offset == CTRL:
            if not self.core_up:
                return True
            self.run = data & 1
        elif offset == GEOM:
            self.geom = data & 0xFFFF
        elif offset == MATCH:
            self.match = data & 0x0F0F
        elif offset == FUSE:
            self.fuse = data & 0x03FF_0007
        elif offset == ERROR:
            self.errors &= ~data & 0x7
        else:
            return True
        return False
