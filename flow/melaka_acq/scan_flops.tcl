# scan flops from the first placement on, since scan_replace fails once the grid exists
scan_replace
