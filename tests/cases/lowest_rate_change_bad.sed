# a step at LOWEST_RATE itself is still taken
s/rate >= lowest;/rate > lowest;/
