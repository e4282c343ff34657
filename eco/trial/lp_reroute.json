{
 "reroute": ["_034409_", "_011678_", "_024548_"]
}
