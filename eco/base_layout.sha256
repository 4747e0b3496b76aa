d9cd9413e2e1a399b13568311b7332af6a641e8cfef986ec23695d79c4ae6514  359235 cells
