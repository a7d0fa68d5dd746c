# Global placement settings

# Local density target. The cells fill about half of the free area, so this spreads them a little.
set place_density 0.60

