// History access checks
