set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.44549E-01
