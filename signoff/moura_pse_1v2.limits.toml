# Moura-PSE release 1.2 sign-off limits: the power recovery goals, from the specification.
# A release 1.2 configuration includes these together with moura_pse.limits.toml.
kind = "block"
kit = "ihp-sg13g2"

# Power on the workload at the signed-off period (release 1.0: 35.27 mW, of which clock 13.3 mW)
[[goal]]
figure = "power_mw"
max = 32.0

[[goal]]
figure = "clock_power_mw"
max = 10.0
