{
  "top": "level_meter",
  "files": ["tests/cases/coverage_low/level_meter.sv"],
  "bench": {
    "top": "level_meter_tb",
    "files": ["tests/cases/coverage_low/level_meter_tb.sv"],
    "plusargs": ["+test=short"]
  }
}
