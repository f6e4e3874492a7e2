Changes after sign-off
======================

A change after sign-off is kept here as patches (``*.patch``) to ``rtl/``, ``model/`` and ``tb/``. ``make eco-source`` applies them to a copy of the sources, and ``make eco`` applies the change to the signed-off layout with ``flow/eco.tcl``. Release 1.3's patches went into the sources with release 2.0, so the folder holds no patch now. Until it does, ``make eco``, ``make eco-bench`` and the other ECO targets stop with a message, and CI leaves the ECO bench out.
