# Technology LEF without the edge capacitance of Metal3
/^LAYER Metal3/,/^END Metal3/{
    /EDGECAPACITANCE/d
}
