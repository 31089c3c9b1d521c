# Resize hook

# Repair setup ahead of legalization, so that the placed database carries its own repair
repair_timing -setup -verbose
