# Top settings with fabric stripes too narrow for a third of the M7 tracks

export FABRIC_PERIOD = 30.0
export FABRIC_WIDTH = 9.0
