# ============================================================================
# keepouts.py  Free places off the macros and their halos
# ============================================================================


class Keepouts:
    def __init__(self, block):
        self.core = block.getCoreArea()
        site = block.getRows()[0].getSite()
        self.row_height = site.getHeight()
        self.site_width = site.getWidth()
        self.areas = []
        for blockage in block.getBlockages():
            box = blockage.getBBox()
            self.areas.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                self.areas.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def halo(self, inst):
        """The largest keep-out that holds the macro."""
        box = inst.getBBox()
        return max((area for area in self.areas if area[0] <= box.xMin() and area[2] >= box.xMax()
                    and area[1] <= box.yMin() and area[3] >= box.yMax()),
                   key=lambda area: (area[2] - area[0]) * (area[3] - area[1]))

    def row_above(self, y):
        return self.core.yMin() + -(-(y - self.core.yMin()) // self.row_height) * self.row_height

    def row_below(self, y):
        return self.core.yMin() + (y - self.core.yMin()) // self.row_height * self.row_height

    def snap(self, left, bottom, width, height):
        """The nearest site and row inside the core."""
        left = min(max(left, self.core.xMin()), self.core.xMax() - width)
        bottom = min(max(bottom, self.core.yMin()), self.core.yMax() - height)
        left = self.core.xMin() + round((left - self.core.xMin()) / self.site_width) * self.site_width
        bottom = self.core.yMin() + round((bottom - self.core.yMin()) / self.row_height) * self.row_height
        return min(left, self.core.xMax() - width), min(bottom, self.row_below(self.core.yMax() - height))

    def blocking(self, left, bottom, width, height):
        return [area for area in self.areas if left < area[2] and left + width > area[0]
                and bottom < area[3] and bottom + height > area[1]]

    def clear_location(self, x, y, width, height):
        """Lower-left corner of a box centred near (x, y), on the site grid and off every keep-out."""
        start = self.snap(x - width // 2, y - height // 2, width, height)
        tried = {start}
        front = [start]
        for _ in range(3):
            free = [spot for spot in front if not self.blocking(*spot, width, height)]
            if free:
                return min(free, key=lambda spot: abs(spot[0] - start[0]) + abs(spot[1] - start[1]))
            following = []
            for left, bottom in front:
                for x_min, y_min, x_max, y_max in self.blocking(left, bottom, width, height):
                    for move in [(x_min - width - self.site_width, bottom), (x_max + self.site_width, bottom),
                                 (left, y_min - height - self.row_height), (left, y_max + self.row_height)]:
                        spot = self.snap(*move, width, height)
                        if spot not in tried:
                            tried.add(spot)
                            following.append(spot)
            front = following
        return None
